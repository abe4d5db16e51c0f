module vdp_csr (
  input clk,
  input rst_n,
  input scan_en,
  input request,
  /* verilator lint_off UNUSEDSIGNAL */
  input [11:0] request_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input request_write,
  input [31:0] request_wdata,
  output acknowledge,
  output [31:0] response_rdata,
  output response_error,
  output core_up,
  output ctrl_enable,
  output ctrl_train,
  output ctrl_count,
  output ctrl_override_en,
  output [1:0] ctrl_override_gran,
  output [2:0] tune_threshold,
  output [3:0] tune_decay,
  output flush_start,
  input sweep_busy,
  input [5:0] seq_entries,
  input [3:0] window_slots,
  input [2:0] queue_count,
  input event_accept,
  input event_issue_held,
  input [3:0] held_lanes,
  input event_replay,
  input event_violation,
  input event_evict,
  input event_unmatched,
  input event_squash
);

  reg up;

  always @(posedge clk) begin
    up <= rst_n;
  end

  assign core_up = up;

  // The request synchroniser is cleared with the core, so a request still high after a core reset is served.
  // A core reset of the minimum length is seen by the APB side, which drops its request while it lasts.
  wire request_sync;
  reg armed;
  reg ack;

  vdp_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  wire serve = request_sync && armed && !ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      armed <= armed || !request_sync;
      ack <= request_sync && (ack || serve);
    end
  end

  assign acknowledge = ack;

  // decode
  wire [9:0] index = request_addr[11:2];
  wire known = index < 10'd12;
  wire write = serve && request_write && known;
  wire write_ctrl = write && index == 10'd0;
  wire write_tune = write && index == 10'd1;

  // control registers
  reg enable;
  reg train;
  reg count;
  reg override_en;
  reg [1:0] override_gran;
  reg [2:0] threshold;
  reg [3:0] decay;
  reg flush;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      train <= 1'b1;
      count <= 1'b1;
      override_en <= 1'b0;
      override_gran <= 2'd0;
    end else if (write_ctrl) begin
      enable <= request_wdata[0];
      train <= request_wdata[1];
      count <= request_wdata[2];
      override_en <= request_wdata[4];
      override_gran <= request_wdata[6:5];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 3'd4;
      decay <= 4'd12;
    end else if (write_tune) begin
      threshold <= request_wdata[2:0];
      decay <= request_wdata[11:8];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= write && index == 10'd2 && request_wdata[0];
    end
  end

  assign ctrl_enable = enable;
  assign ctrl_train = train;
  assign ctrl_count = count;
  assign ctrl_override_en = override_en;
  assign ctrl_override_gran = override_gran;
  assign tune_threshold = threshold;
  assign tune_decay = decay;
  assign flush_start = flush;

  // events, registered before counting
  reg [7:0] event_q;
  reg [3:0] held_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 8'd0;
      held_q <= 4'd0;
    end else begin
      event_q <= {event_squash, event_unmatched, event_evict, event_violation, event_replay, 1'b0, event_issue_held, event_accept} & {8{count}};
      held_q <= (event_issue_held && count) ? held_lanes : 4'd0;
    end
  end

  // event counters
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : counters
      wire load = write && index == 10'd4 + k;
      wire [31:0] step = (k == 2) ? {28'd0, held_q} : {31'd0, event_q[k]};
      wire counter_clk;
      reg [31:0] value;

      vdp_clock_gate u_gate (
        .clk(clk),
        .enable(load || !rst_n || step != 32'd0),
        .test_enable(scan_en),
        .gated_clk(counter_clk)
      );

      always @(posedge counter_clk) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else if (load) begin
          value <= request_wdata;
        end else begin
          value <= value + step;
        end
      end
    end
  endgenerate

  // read data
  reg [31:0] read_value;

  always @(*) begin
    case (index)
      10'd0: read_value = {25'd0, override_gran, override_en, 1'b0, count, train, enable};
      10'd1: read_value = {20'd0, decay, 5'd0, threshold};
      10'd2: read_value = {31'd0, sweep_busy};
      10'd3: read_value = {5'd0, queue_count, 4'd0, window_slots, 2'd0, seq_entries, 7'd0, sweep_busy};
      10'd4: read_value = counters[0].value;
      10'd5: read_value = counters[1].value;
      10'd6: read_value = counters[2].value;
      10'd7: read_value = counters[3].value;
      10'd8: read_value = counters[4].value;
      10'd9: read_value = counters[5].value;
      10'd10: read_value = counters[6].value;
      10'd11: read_value = counters[7].value;
      default: read_value = 32'd0;
    endcase
  end

  reg [31:0] rdata_q;
  reg error_q;
  wire response_clk;

  vdp_clock_gate u_response_gate (
    .clk(clk),
    .enable(serve),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always @(posedge response_clk) begin
    rdata_q <= read_value;
    error_q <= !known;
  end

  assign response_rdata = rdata_q;
  assign response_error = error_q;

endmodule
