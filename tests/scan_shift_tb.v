`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_CYCLES = 8192;
  localparam SPARE_CYCLES = 256;

  reg clk = 1'b0;
  reg apb_clk = 1'b0;
  reg rst_n = 1'b0;
  reg apb_rst_n = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  wire agu_ready;
  wire lsu_iss_valid;
  wire [6:0] lsu_iss_rob;
  wire lsu_iss_scatter;
  wire [7:0] lsu_iss_go;
  wire [7:0] lsu_iss_hold;
  wire [319:0] lsu_iss_addr;
  wire [15:0] lsu_iss_size;
  wire lsu_rpl_valid;
  wire [6:0] lsu_rpl_rob;
  wire lsu_rpl_scatter;
  wire [7:0] lsu_rpl_go;
  wire [319:0] lsu_rpl_addr;
  wire [15:0] lsu_rpl_size;
  wire lsu_cmt_ready;
  wire lsu_vio_ready;
  wire lsu_sqh_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  vdp dut (
    .clk(clk),
    .rst_n(rst_n),
    .agu_valid(1'b0),
    .agu_ready(agu_ready),
    .agu_scatter(1'b0),
    .agu_rob(7'd0),
    .agu_pc(16'd0),
    .agu_mask(8'd0),
    .agu_addr(320'd0),
    .agu_size(16'd0),
    .lsu_iss_valid(lsu_iss_valid),
    .lsu_iss_ready(1'b0),
    .lsu_iss_rob(lsu_iss_rob),
    .lsu_iss_scatter(lsu_iss_scatter),
    .lsu_iss_go(lsu_iss_go),
    .lsu_iss_hold(lsu_iss_hold),
    .lsu_iss_addr(lsu_iss_addr),
    .lsu_iss_size(lsu_iss_size),
    .lsu_rpl_valid(lsu_rpl_valid),
    .lsu_rpl_ready(1'b0),
    .lsu_rpl_rob(lsu_rpl_rob),
    .lsu_rpl_scatter(lsu_rpl_scatter),
    .lsu_rpl_go(lsu_rpl_go),
    .lsu_rpl_addr(lsu_rpl_addr),
    .lsu_rpl_size(lsu_rpl_size),
    .lsu_cmt_valid(1'b0),
    .lsu_cmt_ready(lsu_cmt_ready),
    .lsu_cmt_rob(7'd0),
    .lsu_vio_valid(1'b0),
    .lsu_vio_ready(lsu_vio_ready),
    .lsu_vio_gather_pc(16'd0),
    .lsu_vio_scatter_pc(16'd0),
    .lsu_sqh_valid(1'b0),
    .lsu_sqh_ready(lsu_sqh_ready),
    .lsu_sqh_first(7'd0),
    .lsu_sqh_last(7'd0),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // QN of every flop of the chain file, and its chain, position from scan_in and load polarity
  `include "scan_cells.vh"
  reg [31:0] cell_data [0:CELLS-1];
  reg [8*1024-1:0] cell_file;

  // shift clock at 100 MHz; in test mode the APB registers also take clk through the clock mux
  always #5 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer load_errors [0:CHAINS-1];
  integer loaded [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  reg [63:0] state;
  reg [8*16-1:0] name;
  integer value;
  integer chain;
  integer cycle;
  integer cycles;
  integer flop;
  integer position;
  reg expected;

  initial begin
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_sim: FAIL no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      $sformat(name, "invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_sim: FAIL no +invert%0d", chain);
        $finish;
      end
      invert[chain] = value;
      errors[chain] = 0;
      first_error[chain] = -1;
      load_errors[chain] = 0;
      loaded[chain] = 0;
      if (length[chain] + SPARE_CYCLES > cycles) begin
        cycles = length[chain] + SPARE_CYCLES;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_sim: FAIL chains longer than %0d flops", MAX_CYCLES - SPARE_CYCLES);
      $finish;
    end
    if (!$value$plusargs("cells=%s", cell_file)) begin
      $display("scan_sim: FAIL no +cells");
      $finish;
    end
    $readmemh(cell_file, cell_data);
    state = 64'h9e3779b97f4a7c15;

    // resets released before the shift; in test mode they bypass the synchronisers
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // the input changes and the output is sampled at the falling edge, half a period from
    // the rising edge at which every flop shifts
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain] = errors[chain] + 1;
          end
        end
        sent[chain][cycle] = state[8 * chain + 3];
        scan_in[chain] = state[8 * chain + 3];
      end
      @(negedge clk);
    end

    // The last shift has loaded every chain: the flop at position k from scan_in holds the bit
    // sent k + 1 cycles ago, inverted if its load polarity is, and shows it inverted at QN.
    for (flop = 0; flop < CELLS; flop = flop + 1) begin
      chain = cell_data[flop][31:28];
      position = cell_data[flop][15:0];
      expected = ~(sent[chain][cycles - 1 - position] ^ cell_data[flop][24]);
      loaded[chain] = loaded[chain] + 1;
      if (cell_qn[flop] !== expected) begin
        if (load_errors[chain] < 10) begin
          $display("scan_sim: chain %0d cell %0d QN is %b after the load, expected %b", chain, position + 1,
                   cell_qn[flop], expected);
        end
        load_errors[chain] = load_errors[chain] + 1;
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0 && load_errors[chain] == 0 && loaded[chain] == length[chain]) begin
        $display("scan_sim: chain %0d ok, length %0d, %0s, %0d bits compared, %0d cell states after the load",
                 chain, length[chain], invert[chain] ? "inverting" : "non-inverting", cycles - length[chain],
                 loaded[chain]);
      end else if (errors[chain] == 0) begin
        $display("scan_sim: chain %0d FAIL, length %0d, %0s, %0d bits compared, %0d of %0d cell states wrong after the load",
                 chain, length[chain], invert[chain] ? "inverting" : "non-inverting", cycles - length[chain],
                 load_errors[chain], loaded[chain]);
      end else begin
        $display("scan_sim: chain %0d FAIL, length %0d, %0s, %0d of %0d bits wrong, first at shift %0d, %0d of %0d cell states wrong after the load",
                 chain, length[chain], invert[chain] ? "inverting" : "non-inverting", errors[chain],
                 cycles - length[chain], first_error[chain], load_errors[chain], loaded[chain]);
      end
    end
    $finish;
  end

endmodule
