module vdp_out (
  input clk,
  input rst_n,
  input scan_en,
  input push,
  input push_scatter,
  input [6:0] push_rob,
  input [7:0] push_go,
  input [7:0] push_hold,
  input [319:0] push_addr,
  input [15:0] push_size,
  input [4:0] push_entry,
  output iss_room,
  output lsu_iss_valid,
  input lsu_iss_ready,
  output [6:0] lsu_iss_rob,
  output lsu_iss_scatter,
  output [7:0] lsu_iss_go,
  output [7:0] lsu_iss_hold,
  output [319:0] lsu_iss_addr,
  output [15:0] lsu_iss_size,
  output issued_valid,
  output [4:0] issued_index,
  output reg [3:0] held_lanes,
  input replay_valid,
  input replay_scatter,
  input [6:0] replay_rob,
  input [7:0] replay_go,
  input [319:0] replay_addr,
  input [15:0] replay_size,
  output replay_room_one,
  output replay_room_two,
  output lsu_rpl_valid,
  input lsu_rpl_ready,
  output [6:0] lsu_rpl_rob,
  output lsu_rpl_scatter,
  output [7:0] lsu_rpl_go,
  output [319:0] lsu_rpl_addr,
  output [15:0] lsu_rpl_size,
  output event_replay,
  input sq_valid,
  input [6:0] sq_first,
  input [6:0] sq_span
);

  // issue channel: two entries, the older one is presented
  reg [1:0] iss_live;
  reg iss_newer;
  reg [1:0] iss_shown;
  reg iss_taken;
  wire [1:0] iss_current;
  wire [1:0] iss_kill;
  wire [1:0] iss_head;
  wire [1:0] iss_show;
  wire iss_target;
  wire [1:0] iss_scatter;
  wire [13:0] iss_rob;
  wire [15:0] iss_go;
  wire [15:0] iss_hold;
  wire [639:0] iss_addr;
  wire [31:0] iss_size;
  wire [9:0] iss_entry;
  wire [7:0] shown_hold;
  integer n;

  // the ready input only reaches iss_taken; the transfer is retired one cycle later
  assign iss_current = iss_live & ~(iss_shown & {2{iss_taken}});
  assign iss_head[0] = iss_current[0] & ~(iss_current[1] & ~iss_newer);
  assign iss_head[1] = iss_current[1] & ~(iss_current[0] & iss_newer);
  assign iss_target = iss_current[0];
  assign iss_room = ~&iss_current;

  // nothing is shown after reset, so the outputs read zero until the first push
  assign iss_show = (|iss_current) ? iss_head : iss_shown;

  assign lsu_iss_valid = rst_n & (|iss_current);
  assign lsu_iss_scatter = |(iss_scatter & iss_show);
  assign lsu_iss_rob = (iss_rob[6:0] & {7{iss_show[0]}}) | (iss_rob[13:7] & {7{iss_show[1]}});
  assign lsu_iss_go = (iss_go[7:0] & {8{iss_show[0]}}) | (iss_go[15:8] & {8{iss_show[1]}});
  assign lsu_iss_hold = (iss_hold[7:0] & {8{iss_show[0]}}) | (iss_hold[15:8] & {8{iss_show[1]}});
  assign lsu_iss_addr = (iss_addr[319:0] & {320{iss_show[0]}}) | (iss_addr[639:320] & {320{iss_show[1]}});
  assign lsu_iss_size = (iss_size[15:0] & {16{iss_show[0]}}) | (iss_size[31:16] & {16{iss_show[1]}});

  always @(posedge clk) begin
    if (!rst_n) begin
      iss_live <= 2'b00;
      iss_shown <= 2'b00;
      iss_taken <= 1'b0;
    end else begin
      iss_live[0] <= (push & ~iss_target) | (iss_current[0] & ~iss_kill[0]);
      iss_live[1] <= (push & iss_target) | (iss_current[1] & ~iss_kill[1]);
      iss_shown <= iss_show;
      iss_taken <= lsu_iss_valid & lsu_iss_ready;
    end
  end

  always @(posedge clk) begin
    if (push) begin
      iss_newer <= iss_target;
    end
  end

  // transfer of the entry presented last cycle
  assign shown_hold = (iss_hold[7:0] & {8{iss_shown[0]}}) | (iss_hold[15:8] & {8{iss_shown[1]}});
  assign issued_valid = iss_taken & (|shown_hold);
  assign issued_index = (iss_entry[4:0] & {5{iss_shown[0]}}) | (iss_entry[9:5] & {5{iss_shown[1]}});

  always @* begin
    held_lanes = 4'd0;
    for (n = 0; n < 8; n = n + 1) begin
      held_lanes = held_lanes + {3'd0, shown_hold[n]};
    end
  end

  genvar i;
  genvar l;
  generate
    for (i = 0; i < 2; i = i + 1) begin : iss_entry_regs
      wire load = push & (iss_target == i);
      wire control_clk;
      reg scatter;
      reg [6:0] rob;
      reg [4:0] entry;
      wire [6:0] offset = rob - sq_first;

      assign iss_kill[i] = sq_valid & (offset <= sq_span);

      vdp_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(control_clk)
      );

      always @(posedge control_clk) begin
        scatter <= push_scatter;
        rob <= push_rob;
        entry <= push_entry;
      end

      assign iss_scatter[i] = scatter;
      assign iss_rob[7*i+6:7*i] = rob;
      assign iss_entry[5*i+4:5*i] = entry;

      for (l = 0; l < 8; l = l + 1) begin : lane
        wire lane_clk;
        reg go_n;
        reg hold_n;
        reg [39:0] addr_n;
        reg [1:0] size_n;

        vdp_clock_gate u_gate (
          .clk(clk),
          .enable(load),
          .test_enable(scan_en),
          .gated_clk(lane_clk)
        );

        // stored inverted, so that the inverted output of the scan flop gives the port value and the
        // copy from the S4 register, which stores the true value, needs no inverter
        always @(posedge lane_clk) begin
          go_n <= ~push_go[l];
          hold_n <= ~push_hold[l];
          addr_n <= ~push_addr[40*l+39:40*l];
          size_n <= ~push_size[2*l+1:2*l];
        end

        assign iss_go[8*i+l] = ~go_n;
        assign iss_hold[8*i+l] = ~hold_n;
        assign iss_addr[320*i+40*l+39:320*i+40*l] = ~addr_n;
        assign iss_size[16*i+2*l+1:16*i+2*l] = ~size_n;
      end
    end
  endgenerate

  // replay queue: three entries in arrival order, the oldest is presented
  reg [2:0] rpl_live;
  reg [2:0] rpl_shown;
  reg rpl_taken;
  reg [2:0] rpl_target;
  wire [2:0] rpl_current;
  wire [2:0] rpl_kill;
  wire [2:0] rpl_head;
  wire [2:0] rpl_show;
  wire [8:0] rpl_older;
  wire [2:0] rpl_scatter;
  wire [20:0] rpl_rob;
  wire [23:0] rpl_go;
  wire [959:0] rpl_addr;
  wire [47:0] rpl_size;

  assign rpl_current = rpl_live & ~(rpl_shown & {3{rpl_taken}});
  assign rpl_show = (|rpl_current) ? rpl_head : rpl_shown;
  assign replay_room_one = ~&rpl_current;
  assign replay_room_two = ~((rpl_current[0] & rpl_current[1]) | (rpl_current[0] & rpl_current[2]) | (rpl_current[1] & rpl_current[2]));

  always @* begin
    rpl_target = 3'b000;
    if (!rpl_current[0]) begin
      rpl_target[0] = 1'b1;
    end else if (!rpl_current[1]) begin
      rpl_target[1] = 1'b1;
    end else begin
      rpl_target[2] = 1'b1;
    end
  end

  assign lsu_rpl_valid = rst_n & (|rpl_current);
  assign event_replay = rpl_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      rpl_live <= 3'b000;
      rpl_shown <= 3'b000;
      rpl_taken <= 1'b0;
    end else begin
      rpl_live <= (rpl_target & {3{replay_valid}}) | (rpl_current & ~rpl_kill);
      rpl_shown <= rpl_show;
      rpl_taken <= lsu_rpl_valid & lsu_rpl_ready;
    end
  end

  generate
    for (i = 0; i < 3; i = i + 1) begin : rpl_order
      wire [2:0] ahead = rpl_current & rpl_older[3*i+2:3*i];
      assign rpl_head[i] = rpl_current[i] & ~|ahead;
    end
  endgenerate

  // arrival order, one flop per pair: set when the lower-numbered entry arrived first
  generate
    for (i = 0; i < 3; i = i + 1) begin : rpl_age_row
      for (l = 0; l < 3; l = l + 1) begin : column
        if (l > i) begin : pair
          reg earlier;
          always @(posedge clk) begin
            if (replay_valid & rpl_target[l]) begin
              earlier <= 1'b1;
            end else if (replay_valid & rpl_target[i]) begin
              earlier <= 1'b0;
            end
          end
          assign rpl_older[3*l+i] = earlier;
          assign rpl_older[3*i+l] = ~earlier;
        end else if (l == i) begin : self
          assign rpl_older[3*i+l] = 1'b0;
        end
      end
    end
  endgenerate

  assign lsu_rpl_scatter = |(rpl_scatter & rpl_show);
  assign lsu_rpl_rob = (rpl_rob[6:0] & {7{rpl_show[0]}}) | (rpl_rob[13:7] & {7{rpl_show[1]}}) | (rpl_rob[20:14] & {7{rpl_show[2]}});
  assign lsu_rpl_go = (rpl_go[7:0] & {8{rpl_show[0]}}) | (rpl_go[15:8] & {8{rpl_show[1]}}) | (rpl_go[23:16] & {8{rpl_show[2]}});
  assign lsu_rpl_addr = (rpl_addr[319:0] & {320{rpl_show[0]}}) | (rpl_addr[639:320] & {320{rpl_show[1]}}) | (rpl_addr[959:640] & {320{rpl_show[2]}});
  assign lsu_rpl_size = (rpl_size[15:0] & {16{rpl_show[0]}}) | (rpl_size[31:16] & {16{rpl_show[1]}}) | (rpl_size[47:32] & {16{rpl_show[2]}});

  generate
    for (i = 0; i < 3; i = i + 1) begin : rpl_entry_regs
      wire load = replay_valid & rpl_target[i];
      wire control_clk;
      reg scatter;
      reg [6:0] rob;
      wire [6:0] offset = rob - sq_first;

      assign rpl_kill[i] = sq_valid & (offset <= sq_span);

      vdp_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(control_clk)
      );

      always @(posedge control_clk) begin
        scatter <= replay_scatter;
        rob <= replay_rob;
      end

      assign rpl_scatter[i] = scatter;
      assign rpl_rob[7*i+6:7*i] = rob;

      for (l = 0; l < 8; l = l + 1) begin : lane
        wire lane_clk;
        reg go_n;
        reg [39:0] addr_n;
        reg [1:0] size_n;

        vdp_clock_gate u_gate (
          .clk(clk),
          .enable(load),
          .test_enable(scan_en),
          .gated_clk(lane_clk)
        );

        // stored inverted for the port, as in the issue entries
        always @(posedge lane_clk) begin
          go_n <= ~replay_go[l];
          addr_n <= ~replay_addr[40*l+39:40*l];
          size_n <= ~replay_size[2*l+1:2*l];
        end

        assign rpl_go[8*i+l] = ~go_n;
        assign rpl_addr[320*i+40*l+39:320*i+40*l] = ~addr_n;
        assign rpl_size[16*i+2*l+1:16*i+2*l] = ~size_n;
      end
    end
  endgenerate

endmodule
