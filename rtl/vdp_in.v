module vdp_in (
  input clk,
  input rst_n,
  input scan_en,
  input agu_valid,
  output agu_ready,
  input agu_scatter,
  input [6:0] agu_rob,
  input [15:0] agu_pc,
  input [7:0] agu_mask,
  input [319:0] agu_addr,
  input [15:0] agu_size,
  input sweep_busy,
  input walk_behind,
  input flush_start,
  input pred_stall,
  input s1_advance,
  input sq_valid,
  input [6:0] sq_first,
  input [6:0] sq_span,
  output reg s1_valid,
  output s1_fire,
  output s1_kill,
  output reg s1_scatter,
  output reg [6:0] s1_rob,
  output reg [15:0] s1_pc,
  output [7:0] s1_mask,
  output [319:0] s1_addr,
  output [15:0] s1_size,
  output [295:0] s1_granule,
  output event_accept
);

  reg ready;
  reg skid_valid;
  reg skid_scatter;
  reg [6:0] skid_rob;
  reg [15:0] skid_pc;
  wire accept;
  wire s1_take;
  wire s1_load;
  wire skid_load;
  wire skid_kill;
  wire s1_next;
  wire skid_next;
  wire control_clk;
  wire skid_control_clk;

  assign agu_ready = ready & rst_n;
  assign accept = agu_valid & agu_ready;
  assign event_accept = accept;

  // handshake
  assign s1_fire = s1_valid & s1_advance & ~pred_stall;
  assign s1_take = ~s1_valid | s1_fire;
  assign s1_load = s1_take & (skid_valid | accept);
  assign skid_load = accept & ~s1_take;

  // squash of the two held instructions
  wire [6:0] s1_offset = s1_rob - sq_first;
  wire [6:0] skid_offset = skid_rob - sq_first;
  assign s1_kill = sq_valid & (s1_offset <= sq_span);
  assign skid_kill = sq_valid & (skid_offset <= sq_span);

  // the agu sends only into an empty skid register, because ready is the skid being empty
  assign s1_next = s1_take ? (skid_valid ? ~skid_kill : accept) : (s1_valid & ~s1_kill);
  assign skid_next = skid_valid ? (~s1_take & ~skid_kill) : skid_load;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      s1_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= ~skid_next & ~sweep_busy & ~walk_behind & ~flush_start;
      s1_valid <= s1_next;
      skid_valid <= skid_next;
    end
  end

  // instruction fields
  vdp_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s1_load),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  vdp_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_control_clk)
  );

  always @(posedge control_clk) begin
    s1_scatter <= skid_valid ? skid_scatter : agu_scatter;
    s1_rob <= skid_valid ? skid_rob : agu_rob;
    s1_pc <= skid_valid ? skid_pc : agu_pc;
  end

  always @(posedge skid_control_clk) begin
    skid_scatter <= agu_scatter;
    skid_rob <= agu_rob;
    skid_pc <= agu_pc;
  end

  // lanes
  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : lane
      wire s1_clk;
      wire skid_clk;
      reg s1_lane_mask;
      reg [39:0] s1_lane_addr;
      reg [1:0] s1_lane_size;
      reg skid_lane_mask;
      reg [39:0] skid_lane_addr;
      reg [1:0] skid_lane_size;

      vdp_clock_gate u_s1_gate (
        .clk(clk),
        .enable(s1_load),
        .test_enable(scan_en),
        .gated_clk(s1_clk)
      );

      vdp_clock_gate u_skid_gate (
        .clk(clk),
        .enable(skid_load),
        .test_enable(scan_en),
        .gated_clk(skid_clk)
      );

      always @(posedge s1_clk) begin
        s1_lane_mask <= skid_valid ? skid_lane_mask : agu_mask[l];
        s1_lane_addr <= skid_valid ? skid_lane_addr : agu_addr[40*l+39:40*l];
        s1_lane_size <= skid_valid ? skid_lane_size : agu_size[2*l+1:2*l];
      end

      always @(posedge skid_clk) begin
        skid_lane_mask <= agu_mask[l];
        skid_lane_addr <= agu_addr[40*l+39:40*l];
        skid_lane_size <= agu_size[2*l+1:2*l];
      end

      assign s1_mask[l] = s1_lane_mask;
      assign s1_addr[40*l+39:40*l] = s1_lane_addr;
      assign s1_size[2*l+1:2*l] = s1_lane_size;
      assign s1_granule[37*l+36:37*l] = s1_lane_addr[39:3];
    end
  endgenerate

endmodule
