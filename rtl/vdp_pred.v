module vdp_pred (
  input clk,
  input rst_n,
  input scan_en,
  input s1_valid,
  input s1_fire,
  input [15:0] s1_pc,
  input s2_valid,
  input s2_fire,
  output reg [1:0] s3_gran,
  output reg s3_set_valid,
  output reg [6:0] s3_set_id,
  output pred_stall,
  output sweep_busy,
  output walk_behind,
  output lfst_clear,
  input vio_valid,
  output vio_ready,
  input [15:0] vio_gather_pc,
  input [15:0] vio_scatter_pc,
  output vio_accepted,
  output [2:0] queue_count,
  input ctrl_enable,
  input ctrl_train,
  input ctrl_override_en,
  input [1:0] ctrl_override_gran,
  input [2:0] tune_threshold,
  input [3:0] tune_decay,
  input flush_start
);

  // sweep after reset and flush
  reg sweep;
  reg [6:0] sweep_row;
  reg clear_pulse;
  reg stall;

  wire sweep_next = flush_start || (sweep && sweep_row != 7'd127);

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_row <= 7'd0;
      clear_pulse <= 1'b1;
    end else begin
      sweep <= sweep_next;
      sweep_row <= flush_start ? 7'd0 : sweep_row + {6'd0, sweep};
      clear_pulse <= flush_start;
    end
  end

  assign sweep_busy = sweep;
  assign lfst_clear = clear_pulse;

  // decay walk, one set per 2^N cycles
  reg [14:0] cycle;
  reg [4:0] debt;
  reg [9:0] decay_set;
  wire decay_taken;

  wire [14:0] period_mask = ~(15'h7fff << tune_decay);
  wire decay_on = tune_decay != 4'd0;
  wire tick = decay_on && (cycle & period_mask) == period_mask;
  wire [4:0] debt_next = debt + {4'd0, tick} - {4'd0, decay_taken};

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 15'd0;
    end else begin
      cycle <= cycle + 15'd1;
    end
  end

  // The debt is kept through a sweep, so the walk stays on time, and visits due then find their rows cleared. The AGU
  // port is closed only while 9, 5, 4 or 3 visits are due at N = 1, 2, 3 or above, late enough that one report on a
  // busy bank never closes it. Lookup cycles three cycles apart cannot keep up with N = 1 on busy banks, and the
  // closure bounds the debt there.
  always @(posedge clk) begin
    if (!rst_n) begin
      debt <= 5'd0;
    end else begin
      debt <= debt_next;
    end
  end

  reg [4:0] behind_limit;

  always @(*) begin
    case (tune_decay)
      4'd1: behind_limit = 5'd9;
      4'd2: behind_limit = 5'd5;
      4'd3: behind_limit = 5'd4;
      default: behind_limit = 5'd3;
    endcase
  end

  assign walk_behind = decay_on && debt >= behind_limit;

  always @(posedge clk) begin
    if (!rst_n) begin
      decay_set <= 10'd0;
    end else if (decay_taken) begin
      decay_set <= decay_set + 10'd1;
    end
  end

  // training
  wire steal_request;
  wire train_read;
  wire [2:0] train_read_bank;
  wire [6:0] train_read_row;
  wire train_write;
  wire [2:0] train_write_bank;
  wire [6:0] train_write_row;
  wire [63:0] train_write_data;
  wire [319:0] bank_entries;

  vdp_train u_train (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(flush_start | sweep),
    .sweep_next(sweep_next),
    .vio_valid(vio_valid),
    .vio_ready(vio_ready),
    .vio_gather_pc(vio_gather_pc),
    .vio_scatter_pc(vio_scatter_pc),
    .vio_accepted(vio_accepted),
    .queue_count(queue_count),
    .ctrl_train(ctrl_train),
    .tune_threshold(tune_threshold),
    .decay_request(decay_on && debt != 5'd0),
    .decay_pending_next(decay_on && debt_next != 5'd0),
    .decay_late(debt >= 5'd2),
    .decay_set(decay_set),
    .decay_taken(decay_taken),
    .lookup_valid(s1_valid),
    .lookup_bank(s1_pc[2:0]),
    .steal(stall),
    .steal_request(steal_request),
    .read_enable(train_read),
    .read_bank(train_read_bank),
    .read_row(train_read_row),
    .bank_entries(bank_entries),
    .write_enable(train_write),
    .write_bank(train_write_bank),
    .write_row(train_write_row),
    .write_data(train_write_data)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b1;
    end else begin
      stall <= sweep_next || steal_request;
    end
  end

  assign pred_stall = stall;

  // banks: bank = pc[2:0], row = pc[9:3]
  wire [6:0] write_row = sweep ? sweep_row : train_write_row;
  wire [63:0] write_data = sweep ? 64'd0 : train_write_data;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : bank
      wire train_here = train_read && train_read_bank == b;
      // bits 31:20 and 63:52 are always written zero
      /* verilator lint_off UNUSEDSIGNAL */
      wire [63:0] read_data;
      /* verilator lint_on UNUSEDSIGNAL */

      assign bank_entries[b*40 +: 40] = {read_data[51:32], read_data[19:0]};

      vdp_pred_ram u_bank (
        .clk(clk),
        .read_enable(train_here || (s1_fire && s1_pc[2:0] == b)),
        .read_row(train_here ? train_read_row : s1_pc[9:3]),
        .read_data(read_data),
        .write_enable(sweep || (train_write && train_write_bank == b)),
        .write_row(write_row),
        .write_data(write_data),
        .write_mask({64{1'b1}})
      );
    end
  endgenerate

  // lookup word, held while the instruction waits in S2
  reg fresh;
  reg [2:0] s2_bank;
  reg [5:0] s2_tag;
  reg [39:0] word_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= s1_fire;
    end
  end

  always @(posedge clk) begin
    if (s1_fire) begin
      s2_bank <= s1_pc[2:0];
      s2_tag <= s1_pc[15:10];
    end
  end

  wire [39:0] bank_word = bank_entries[s2_bank*40 +: 40];
  wire [39:0] word = fresh ? bank_word : word_held;
  wire held_clk;

  vdp_clock_gate u_held_gate (
    .clk(clk),
    .enable(fresh),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always @(posedge held_clk) begin
    word_held <= bank_word;
  end

  // tag compare, way select, effective granularity
  wire hit0 = word[0] && word[6:1] == s2_tag;
  wire hit1 = word[20] && word[26:21] == s2_tag;
  wire [19:7] entry = hit0 ? word[19:7] : word[39:27];
  wire hit = hit0 || hit1;
  wire in_force = hit && entry[11:9] >= tune_threshold;
  wire [1:0] entry_gran = entry[8] ? 2'd2 : entry[8:7];
  wire [1:0] override_gran = ctrl_override_gran[1] ? 2'd2 : ctrl_override_gran;
  wire [1:0] gran = !ctrl_enable ? 2'd0 : ctrl_override_en ? override_gran : in_force ? entry_gran : 2'd0;
  wire s3_clk;

  vdp_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always @(posedge s3_clk) begin
    if (s2_fire) begin
      s3_gran <= gran;
      s3_set_valid <= hit && entry[12];
      s3_set_id <= entry[19:13];
    end
  end

endmodule
