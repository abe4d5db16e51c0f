`timescale 1ns / 1ps

module xcheck_tb;

  localparam CYCLES = 640;
  localparam TIMEOUT = 4000;
  localparam REPORTED = 10;

  reg clk = 1'b0;
  reg apb_clk = 1'b0;
  reg rst_n = 1'b0;
  reg apb_rst_n = 1'b0;

  reg agu_valid = 1'b0;
  reg agu_scatter = 1'b0;
  reg [6:0] agu_rob = 7'd0;
  reg [15:0] agu_pc = 16'd0;
  reg [7:0] agu_mask = 8'd0;
  reg [319:0] agu_addr = 320'd0;
  reg [15:0] agu_size = 16'd0;
  reg lsu_iss_ready = 1'b1;
  reg lsu_rpl_ready = 1'b1;
  reg lsu_cmt_valid = 1'b0;
  reg [6:0] lsu_cmt_rob = 7'd0;
  reg lsu_vio_valid = 1'b0;
  reg [15:0] lsu_vio_gather_pc = 16'd0;
  reg [15:0] lsu_vio_scatter_pc = 16'd0;
  reg lsu_sqh_valid = 1'b0;
  reg [6:0] lsu_sqh_first = 7'd0;
  reg [6:0] lsu_sqh_last = 7'd0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;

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
  wire [7:0] scan_out;

  vdp dut (
    .clk(clk),
    .rst_n(rst_n),
    .agu_valid(agu_valid),
    .agu_ready(agu_ready),
    .agu_scatter(agu_scatter),
    .agu_rob(agu_rob),
    .agu_pc(agu_pc),
    .agu_mask(agu_mask),
    .agu_addr(agu_addr),
    .agu_size(agu_size),
    .lsu_iss_valid(lsu_iss_valid),
    .lsu_iss_ready(lsu_iss_ready),
    .lsu_iss_rob(lsu_iss_rob),
    .lsu_iss_scatter(lsu_iss_scatter),
    .lsu_iss_go(lsu_iss_go),
    .lsu_iss_hold(lsu_iss_hold),
    .lsu_iss_addr(lsu_iss_addr),
    .lsu_iss_size(lsu_iss_size),
    .lsu_rpl_valid(lsu_rpl_valid),
    .lsu_rpl_ready(lsu_rpl_ready),
    .lsu_rpl_rob(lsu_rpl_rob),
    .lsu_rpl_scatter(lsu_rpl_scatter),
    .lsu_rpl_go(lsu_rpl_go),
    .lsu_rpl_addr(lsu_rpl_addr),
    .lsu_rpl_size(lsu_rpl_size),
    .lsu_cmt_valid(lsu_cmt_valid),
    .lsu_cmt_ready(lsu_cmt_ready),
    .lsu_cmt_rob(lsu_cmt_rob),
    .lsu_vio_valid(lsu_vio_valid),
    .lsu_vio_ready(lsu_vio_ready),
    .lsu_vio_gather_pc(lsu_vio_gather_pc),
    .lsu_vio_scatter_pc(lsu_vio_scatter_pc),
    .lsu_sqh_valid(lsu_sqh_valid),
    .lsu_sqh_ready(lsu_sqh_ready),
    .lsu_sqh_first(lsu_sqh_first),
    .lsu_sqh_last(lsu_sqh_last),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // apb_clk is offset from clk so that no edges of the two meet
  always #0.625 clk = ~clk;

  initial begin
    #0.3;
    forever #5 apb_clk = ~apb_clk;
  end

  // unknown outputs
  integer cycle = 0;
  integer released = 0;
  integer released_at = 0;
  integer checked = 0;
  integer unknowns = 0;
  integer iss_transfers = 0;
  integer rpl_transfers = 0;
  integer agu_transfers = 0;
  integer commits = 0;
  integer reports = 0;
  integer apb_accesses = 0;

  task known(input [8*24-1:0] name, input value);
    begin
      if (value === 1'bx) begin
        if (unknowns < REPORTED) begin
          $display("xcheck: cycle %0d after reset: %0s is unknown", cycle - released_at, name);
        end
        unknowns = unknowns + 1;
      end
    end
  endtask

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (released) begin
      known("agu_ready", ^agu_ready);
      known("lsu_iss_valid", ^lsu_iss_valid);
      known("lsu_iss_scatter", ^lsu_iss_scatter);
      known("lsu_iss_go", ^lsu_iss_go);
      known("lsu_iss_hold", ^lsu_iss_hold);
      known("lsu_rpl_valid", ^lsu_rpl_valid);
      known("lsu_rpl_scatter", ^lsu_rpl_scatter);
      known("lsu_rpl_go", ^lsu_rpl_go);
      known("lsu_cmt_ready", ^lsu_cmt_ready);
      known("lsu_vio_ready", ^lsu_vio_ready);
      known("lsu_sqh_ready", ^lsu_sqh_ready);
      known("apb_pready", ^apb_pready);
      known("apb_pslverr", ^apb_pslverr);
      known("scan_out", ^scan_out);
      if (lsu_iss_valid === 1'b1) begin
        known("lsu_iss_rob", ^lsu_iss_rob);
        known("lsu_iss_addr", ^lsu_iss_addr);
        known("lsu_iss_size", ^lsu_iss_size);
        if (lsu_iss_ready) begin
          iss_transfers = iss_transfers + 1;
        end
      end
      if (lsu_rpl_valid === 1'b1) begin
        known("lsu_rpl_rob", ^lsu_rpl_rob);
        known("lsu_rpl_addr", ^lsu_rpl_addr);
        known("lsu_rpl_size", ^lsu_rpl_size);
        if (lsu_rpl_ready) begin
          rpl_transfers = rpl_transfers + 1;
        end
      end
    end
    if (cycle > TIMEOUT) begin
      $display("xcheck: FAIL time-out after %0d cycles, traffic did not finish", TIMEOUT);
      $finish;
    end
  end

  always @(negedge apb_clk) begin
    if (released) begin
      known("apb_pready", ^apb_pready);
      known("apb_pslverr", ^apb_pslverr);
      if (apb_pready === 1'b1) begin
        known("apb_prdata", ^apb_prdata);
      end
    end
  end

  // traffic
  // inputs change at the falling edge and a ready seen there completes the transfer at the
  // next rising edge
  task agu_send(input scatter, input [6:0] rob, input [15:0] pc, input [7:0] mask, input [39:0] base);
    integer lane;
    begin
      @(negedge clk);
      agu_valid = 1'b1;
      agu_scatter = scatter;
      agu_rob = rob;
      agu_pc = pc;
      agu_mask = mask;
      for (lane = 0; lane < 8; lane = lane + 1) begin
        agu_addr[40*lane +: 40] = base + 8 * lane;
        agu_size[2*lane +: 2] = 2'd3;
      end
      while (agu_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
      agu_valid = 1'b0;
      agu_transfers = agu_transfers + 1;
    end
  endtask

  task commit(input [6:0] rob);
    begin
      @(negedge clk);
      lsu_cmt_valid = 1'b1;
      lsu_cmt_rob = rob;
      while (lsu_cmt_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
      lsu_cmt_valid = 1'b0;
      commits = commits + 1;
    end
  endtask

  task violation(input [15:0] gather_pc, input [15:0] scatter_pc);
    begin
      @(negedge clk);
      lsu_vio_valid = 1'b1;
      lsu_vio_gather_pc = gather_pc;
      lsu_vio_scatter_pc = scatter_pc;
      while (lsu_vio_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
      lsu_vio_valid = 1'b0;
      reports = reports + 1;
    end
  endtask

  task apb_access(input write, input [11:0] addr, input [31:0] wdata);
    begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      while (apb_pready !== 1'b1) begin
        @(negedge apb_clk);
      end
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_accesses = apb_accesses + 1;
    end
  endtask

  initial begin
    // both resets for their minimum, 32 clk and 4 apb_clk cycles
    fork
      repeat (32) @(posedge clk);
      repeat (4) @(posedge apb_clk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    released = 1;
    released_at = cycle;

    // predictions per element for every instruction, so that the gather below waits
    wait (agu_ready === 1'b1);
    apb_access(1'b1, 12'h000, 32'h0000_0037);
    apb_access(1'b0, 12'h000, 32'd0);

    agu_send(1'b1, 7'd1, 16'h0101, 8'hff, 40'h00_0000_1000);
    agu_send(1'b0, 7'd2, 16'h0202, 8'hff, 40'h00_0000_1000);
    agu_send(1'b0, 7'd3, 16'h0303, 8'h0f, 40'h00_0000_8000);
    agu_send(1'b1, 7'd4, 16'h0404, 8'h3c, 40'h00_0000_1040);
    agu_send(1'b0, 7'd5, 16'h0505, 8'hff, 40'h00_0000_1040);
    repeat (20) @(negedge clk);
    commit(7'd1);
    commit(7'd4);
    violation(16'h0202, 16'h0101);
    apb_access(1'b0, 12'h00c, 32'd0);
    apb_access(1'b0, 12'h010, 32'd0);

    while (cycle < released_at + CYCLES) begin
      @(negedge clk);
    end
    checked = cycle - released_at;
    if (unknowns > 0) begin
      $display("xcheck: FAIL %0d unknown output values in %0d cycles after reset", unknowns, checked);
    end
    if (iss_transfers < agu_transfers || rpl_transfers == 0 || commits == 0 || apb_accesses == 0) begin
      $display("xcheck: FAIL traffic incomplete: %0d issue transfers for %0d instructions, %0d replays",
               iss_transfers, agu_transfers, rpl_transfers);
    end else if (unknowns == 0) begin
      $display("xcheck: ok, no unknown output in %0d cycles after reset: %0d instructions, %0d issue and %0d replay transfers, %0d commits, %0d violation report, %0d APB accesses",
               checked, agu_transfers, iss_transfers, rpl_transfers, commits, reports, apb_accesses);
    end
    $finish;
  end

endmodule
