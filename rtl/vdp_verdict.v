module vdp_verdict #(
  parameter WINDOW_SCATTERS = 8
) (
  input clk,
  input rst_n,
  input scan_en,
  input s1_fire,
  input s1_kill,
  input s1_scatter,
  input [6:0] s1_rob,
  input [3:0] s1_slot,
  input [7:0] s1_mask,
  input [319:0] s1_addr,
  input [15:0] s1_size,
  input [8*WINDOW_SCATTERS-1:0] conflict,
  output s1_advance,
  output reg s2_valid,
  output s2_fire,
  input [1:0] s3_gran,
  input s3_set_valid,
  input lfst_hit,
  input [3:0] lfst_slot,
  output lfst_write,
  output [3:0] lfst_write_slot,
  input [WINDOW_SCATTERS-1:0] freed,
  input release_hint,
  input sq_valid,
  input [6:0] sq_first,
  input [6:0] sq_span,
  input iss_room,
  input seq_room,
  output push,
  output alloc,
  output reg s4_scatter,
  output reg [6:0] s4_rob,
  output [7:0] s4_go,
  output [7:0] s4_hold,
  output [319:0] s4_addr,
  output [15:0] s4_size,
  output reg [8*WINDOW_SCATTERS-1:0] s4_wait
);

  localparam W = WINDOW_SCATTERS;

  reg s3_valid;
  reg s4_valid;
  reg s2_scatter;
  reg [6:0] s2_rob;
  reg [3:0] s2_slot;
  reg [8*W-1:0] s2_wait;
  reg s3_scatter;
  reg [6:0] s3_rob;
  reg [3:0] s3_slot;
  reg [8*W-1:0] s3_wait;
  wire [7:0] s3_mask;
  wire s2_kill;
  wire s3_kill;
  wire s4_kill;
  wire s3_fire;
  wire s4_fire;
  wire [8*W-1:0] keep;
  wire whole;
  wire element;
  wire [W-1:0] any_lane;
  wire [W-1:0] store_slot;
  wire [8*W-1:0] wait_sets;
  wire [7:0] hold_lanes;
  wire [7:0] go_lanes;
  wire s2_clk;
  wire s3_clk;
  wire s4_clk;
  wire s2_wait_clk;
  wire s3_wait_clk;
  wire s4_wait_clk;

  // stall chain
  assign s4_fire = s4_valid & iss_room & (~|s4_hold | seq_room);
  assign s3_fire = s3_valid & (~s4_valid | s4_fire);
  assign s2_fire = s2_valid & (~s3_valid | s3_fire);
  assign s1_advance = ~s2_valid | s2_fire;

  // squash
  wire [6:0] s2_offset = s2_rob - sq_first;
  wire [6:0] s3_offset = s3_rob - sq_first;
  wire [6:0] s4_offset = s4_rob - sq_first;
  assign s2_kill = sq_valid & (s2_offset <= sq_span);
  assign s3_kill = sq_valid & (s3_offset <= sq_span);
  assign s4_kill = sq_valid & (s4_offset <= sq_span);

  assign push = s4_fire & ~s4_kill;
  assign alloc = push & (|s4_hold);

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_fire ? ~s1_kill : (s2_valid & ~s2_fire & ~s2_kill);
      s3_valid <= s2_fire ? ~s2_kill : (s3_valid & ~s3_fire & ~s3_kill);
      s4_valid <= s3_fire ? ~s3_kill : (s4_valid & ~s4_fire & ~s4_kill);
    end
  end

  // slots freed this cycle leave every wait set
  assign keep = ~{8{freed}};

  // verdict
  assign whole = s3_gran[1];
  assign element = ~s3_gran[1] & s3_gran[0];

  genvar l;
  genvar s;
  generate
    for (s = 0; s < W; s = s + 1) begin : union_slot
      wire [7:0] column;
      for (l = 0; l < 8; l = l + 1) begin : lane
        assign column[l] = s3_wait[W*l+s];
      end
      assign any_lane[s] = |column;
      assign store_slot[s] = s3_set_valid & lfst_hit & (lfst_slot == s);
    end

    for (l = 0; l < 8; l = l + 1) begin : verdict_lane
      wire [W-1:0] per_element = element ? s3_wait[W*l+W-1:W*l] : {W{1'b0}};
      wire [W-1:0] per_instruction = (whole & s3_mask[l]) ? (any_lane | store_slot) : {W{1'b0}};
      assign wait_sets[W*l+W-1:W*l] = (per_element | per_instruction) & ~freed;
      assign hold_lanes[l] = |wait_sets[W*l+W-1:W*l];
      assign go_lanes[l] = s3_mask[l] & ~hold_lanes[l];
    end
  endgenerate

  assign lfst_write = s3_fire & ~s3_kill & s3_scatter & s3_set_valid;
  assign lfst_write_slot = s3_slot;

  // stage registers
  vdp_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_fire),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  vdp_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_fire),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  vdp_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_fire),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  vdp_clock_gate u_s2_wait_gate (
    .clk(clk),
    .enable(s1_fire | release_hint),
    .test_enable(scan_en),
    .gated_clk(s2_wait_clk)
  );

  vdp_clock_gate u_s3_wait_gate (
    .clk(clk),
    .enable(s2_fire | release_hint),
    .test_enable(scan_en),
    .gated_clk(s3_wait_clk)
  );

  vdp_clock_gate u_s4_wait_gate (
    .clk(clk),
    .enable(s3_fire | release_hint),
    .test_enable(scan_en),
    .gated_clk(s4_wait_clk)
  );

  always @(posedge s2_clk) begin
    s2_scatter <= s1_scatter;
    s2_rob <= s1_rob;
    s2_slot <= s1_slot;
  end

  always @(posedge s3_clk) begin
    s3_scatter <= s2_scatter;
    s3_rob <= s2_rob;
    s3_slot <= s2_slot;
  end

  always @(posedge s4_clk) begin
    s4_scatter <= s3_scatter;
    s4_rob <= s3_rob;
  end

  // the array has already removed this cycle's freed slots from its result
  always @(posedge s2_wait_clk) begin
    s2_wait <= s1_fire ? conflict : (s2_wait & keep);
  end

  always @(posedge s3_wait_clk) begin
    s3_wait <= (s2_fire ? s2_wait : s3_wait) & keep;
  end

  always @(posedge s4_wait_clk) begin
    s4_wait <= s3_fire ? wait_sets : (s4_wait & keep);
  end

  generate
    for (l = 0; l < 8; l = l + 1) begin : lane
      wire s2_lane_clk;
      wire s3_lane_clk;
      wire s4_lane_clk;
      reg s2_lane_mask;
      reg [39:0] s2_lane_addr;
      reg [1:0] s2_lane_size;
      reg s3_lane_mask;
      reg [39:0] s3_lane_addr_n;
      reg [1:0] s3_lane_size_n;
      reg s4_lane_go;
      reg s4_lane_hold;
      reg [39:0] s4_lane_addr;
      reg [1:0] s4_lane_size;

      vdp_clock_gate u_s2_gate (
        .clk(clk),
        .enable(s1_fire),
        .test_enable(scan_en),
        .gated_clk(s2_lane_clk)
      );

      vdp_clock_gate u_s3_gate (
        .clk(clk),
        .enable(s2_fire),
        .test_enable(scan_en),
        .gated_clk(s3_lane_clk)
      );

      vdp_clock_gate u_s4_gate (
        .clk(clk),
        .enable(s3_fire),
        .test_enable(scan_en),
        .gated_clk(s4_lane_clk)
      );

      always @(posedge s2_lane_clk) begin
        s2_lane_mask <= s1_mask[l];
        s2_lane_addr <= s1_addr[40*l+39:40*l];
        s2_lane_size <= s1_size[2*l+1:2*l];
      end

      // The scan flop has only an inverted output, so a register copied from another needs an inverter
      // unless the two store opposite polarities. S3 keeps address and size inverted, which removes
      // that inverter from every copy between the S2 register and the issue register.
      always @(posedge s3_lane_clk) begin
        s3_lane_mask <= s2_lane_mask;
        s3_lane_addr_n <= ~s2_lane_addr;
        s3_lane_size_n <= ~s2_lane_size;
      end

      always @(posedge s4_lane_clk) begin
        s4_lane_go <= go_lanes[l];
        s4_lane_hold <= hold_lanes[l];
        s4_lane_addr <= ~s3_lane_addr_n;
        s4_lane_size <= ~s3_lane_size_n;
      end

      assign s3_mask[l] = s3_lane_mask;
      assign s4_go[l] = s4_lane_go;
      assign s4_hold[l] = s4_lane_hold;
      assign s4_addr[40*l+39:40*l] = s4_lane_addr;
      assign s4_size[2*l+1:2*l] = s4_lane_size;
    end
  endgenerate

endmodule
