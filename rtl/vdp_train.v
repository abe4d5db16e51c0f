module vdp_train (
  input clk,
  input rst_n,
  input scan_en,
  input clear,
  input sweep_next,
  input vio_valid,
  output vio_ready,
  input [15:0] vio_gather_pc,
  input [15:0] vio_scatter_pc,
  output vio_accepted,
  output [2:0] queue_count,
  input ctrl_train,
  input [2:0] tune_threshold,
  input decay_request,
  input decay_pending_next,
  input decay_late,
  input [9:0] decay_set,
  output decay_taken,
  input lookup_valid,
  input [2:0] lookup_bank,
  input steal,
  output steal_request,
  output read_enable,
  output [2:0] read_bank,
  output [6:0] read_row,
  input [319:0] bank_entries,
  output write_enable,
  output [2:0] write_bank,
  output [6:0] write_row,
  output [63:0] write_data
);

  integer i;

  // Report queue, shifted so that the head is always entry 0. The shift follows a pop one cycle later, to keep
  // the late pop off the entry multiplexers, and the head counts as absent in that cycle.
  reg [15:0] queue_gather [0:4];
  reg [15:0] queue_scatter [0:4];
  reg [2:0] count;
  reg shift;
  reg head_valid;
  reg ready_q;

  wire push = vio_valid & ready_q & ctrl_train;
  wire pop;
  wire [2:0] count_next = clear ? 3'd0 : count + {2'b00, push} - {2'b00, pop};
  wire head_valid_next = count_next != 3'd0 && !pop;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 3'd0;
      shift <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      shift <= pop;
      head_valid <= head_valid_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !sweep_next && count_next != 3'd4;
    end
  end

  assign vio_ready = ready_q;
  assign vio_accepted = vio_valid & ready_q;
  assign queue_count = count;

  // The free slot follows the port every cycle, so the valid handshake only moves the count. The entries sample
  // the port directly, so they stay on the ungated clock.
  always @(*) begin
    queue_gather[4] = vio_gather_pc;
    queue_scatter[4] = vio_scatter_pc;
  end

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : entry
      always @(posedge clk) begin
        if (count == q) begin
          queue_gather[q] <= vio_gather_pc;
          queue_scatter[q] <= vio_scatter_pc;
        end else if (shift) begin
          queue_gather[q] <= queue_gather[q + 1];
          queue_scatter[q] <= queue_scatter[q + 1];
        end
      end
    end
  endgenerate

  // read selection
  wire [15:0] head_gather = queue_gather[0];
  wire [15:0] head_scatter = queue_scatter[0];
  wire head_present = head_valid;
  wire head_same_set = head_gather[9:0] == head_scatter[9:0];
  wire head_equal = head_gather == head_scatter;
  reg gather_done;
  reg read_decay;
  reg [9:0] read_set;

  wire want_gather = !gather_done;
  wire candidate = read_decay ? decay_request : head_present;
  wire would_pop = read_decay || !want_gather || head_same_set;
  wire pop_two = !read_decay && !head_same_set;

  // hazards against older operations still in flight
  reg c_valid;
  reg c_decay;
  reg c_two;
  reg c_equal;
  reg [15:0] c_gather;
  reg [15:0] c_scatter;
  reg x_valid;
  reg x_decay;
  reg x_two;
  reg x_equal;
  reg [15:0] x_gather;
  reg [15:0] x_scatter;
  reg w_first;
  reg w_second;
  reg w_first_known;
  reg w_second_known;
  reg [9:0] w_first_set;
  reg [9:0] w_second_set;
  reg [39:0] w_first_data;
  reg [39:0] w_second_data;
  reg gap;

  // A read waits while the capture stage holds a write to its set, or while the write stage writes it and is about
  // to be reloaded. Every other write that the read misses is still in the write stage when it is captured.
  wire hazard_c = c_valid && (c_gather[9:0] == read_set || (c_two && c_scatter[9:0] == read_set));
  wire hazard_w = x_valid && ((w_first && w_first_set == read_set) || (w_second && w_second_set == read_set));
  wire bank_busy = lookup_valid && read_set[2:0] == lookup_bank;
  wire port_free = steal || !bank_busy;
  wire issue = candidate && port_free && !hazard_c && !hazard_w && !(would_pop && gap);

  assign pop = issue && !read_decay && would_pop;
  assign decay_taken = issue && read_decay;
  assign read_enable = issue;
  assign read_bank = read_set[2:0];
  assign read_row = read_set[9:3];

  // the set to read next cycle, registered to keep the selection off the path to the banks
  wire gather_done_next = !clear && !pop && (gather_done || (issue && !read_decay));
  wire [9:0] head_gather_next = (count == 3'd0) ? vio_gather_pc[9:0] : shift ? queue_gather[1][9:0] : queue_gather[0][9:0];
  wire [9:0] head_scatter_next = (count == 3'd0) ? vio_scatter_pc[9:0] : shift ? queue_scatter[1][9:0] : queue_scatter[0][9:0];
  wire [9:0] decay_set_next = decay_set + {9'd0, decay_taken};

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      gather_done <= 1'b0;
      gap <= 1'b0;
    end else begin
      gather_done <= gather_done_next;
      gap <= issue && would_pop && pop_two;
    end
  end

  // The head's wait is counted for the whole report, and the visit's from the cycle it falls due.
  reg [3:0] head_wait;
  reg [3:0] decay_wait;
  wire head_done = pop;
  wire [3:0] head_wait_next = (!head_present || head_done) ? 4'd0 : (head_wait == 4'd15) ? 4'd15 : head_wait + 4'd1;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      head_wait <= 4'd0;
    end else begin
      head_wait <= head_wait_next;
    end
  end

  // The visit's wait stands still while the walk is stopped, so a visit that was due then keeps its lateness.
  always @(posedge clk) begin
    if (!rst_n || decay_taken) begin
      decay_wait <= 4'd0;
    end else if (decay_request && decay_wait != 4'd15) begin
      decay_wait <= decay_wait + 4'd1;
    end
  end

  // A due visit reads ahead of a report that has not started, and takes turns with it while the visit's bank is
  // busy, the walk is on time and the visit has waited less than 8 cycles, so at most one report starts ahead of
  // it. Visits capture into the scatter word, so they also read between a report's two reads. The report has the
  // read port to itself only in a cycle in which it can ask for its lookup cycle after 16 cycles of waiting, and
  // in the cycle that it is given, so that it keeps its 24-cycle bound. A visit to a set of the report waits for it
  // while the report is between its reads or has waited 12 cycles, because the report would miss the visit's write
  // to its gather set or lose a lookup cycle to the hazard.
  wire head_hold = head_valid_next && head_wait_next == 4'd15 && !steal_request && !steal;
  wire head_late_next = gather_done_next || head_wait_next >= 4'd12;
  wire next_on_head = decay_set_next == head_gather[9:0] || decay_set_next == head_scatter[9:0];
  wire visit_on_head = head_valid_next && head_late_next && next_on_head;
  wire decay_blocked = read_decay && bank_busy && !steal;
  wire decay_turn = steal_request ? read_decay : !head_valid_next || !decay_blocked || decay_late || decay_wait >= 4'd8;
  wire read_decay_next = decay_pending_next && !head_hold && !visit_on_head && decay_turn;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_decay <= 1'b0;
    end else begin
      read_decay <= read_decay_next;
    end
  end

  always @(posedge clk) begin
    if (read_decay_next) begin
      read_set <= decay_set_next;
    end else if (!gather_done_next) begin
      read_set <= head_gather_next;
    end else begin
      read_set <= head_scatter_next;
    end
  end

  // A read that finds the lookup on its bank steals one lookup cycle after sixteen cycles of waiting, or at once
  // for a late visit. A report's second read on a busy bank needs no second wait, and a read held only by a hazard
  // or the gap after a pop steals nothing. Steals stand at least three cycles apart, because an instruction delayed
  // by one steal would otherwise be held by the next and miss the six-cycle verdict latency. A visit steals nothing
  // from a report's 13th cycle of waiting, to keep the report's own steal at 16 clear, and a report that holds up a
  // visit to one of its sets steals at once.
  reg steal_last;

  always @(posedge clk) begin
    steal_last <= steal;
  end

  wire head_late = gather_done || head_wait >= 4'd12;
  wire set_on_head = decay_set == head_gather[9:0] || decay_set == head_scatter[9:0];
  wire visit_held = decay_request && head_present && head_late && set_on_head;
  wire decay_wait_over = (decay_wait == 4'd15 || decay_late) && head_wait < 4'd13;
  wire wait_over = read_decay ? decay_wait_over : head_wait == 4'd15 || visit_held;

  assign steal_request = candidate && bank_busy && !steal && !steal_last && wait_over;

  // capture with forwarding from the write stage; the stage's content at capture time is known at the read
  reg capture;
  reg capture_scatter;
  reg capture_both;
  reg [5:0] capture_gather_tag;
  reg [5:0] capture_scatter_tag;
  reg [7:0] capture_bank;
  reg forward_first;
  reg forward_second;
  reg [39:0] gather_word;
  reg [39:0] scatter_word;
  reg [1:0] gather_hit;
  reg [1:0] scatter_hit;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      capture <= 1'b0;
    end else begin
      capture <= issue;
    end
  end

  always @(posedge clk) begin
    capture_scatter <= read_decay || !want_gather;
    capture_both <= !read_decay && head_same_set;
    capture_gather_tag <= head_gather[15:10];
    capture_scatter_tag <= head_scatter[15:10];
    capture_bank <= 8'd1 << read_set[2:0];
    forward_first <= x_valid ? x_gather[9:0] == read_set : w_first_known && w_first_set == read_set;
    forward_second <= x_valid ? x_two && x_scatter[9:0] == read_set : w_second_known && w_second_set == read_set;
  end

  reg [39:0] bank_word;

  always @(*) begin
    bank_word = 40'd0;
    for (i = 0; i < 8; i = i + 1) begin
      bank_word = bank_word | (bank_entries[i*40 +: 40] & {40{capture_bank[i]}});
    end
  end

  wire [39:0] captured = forward_first ? w_first_data : forward_second ? w_second_data : bank_word;

  // tag compares at capture; a set shared by both PCs is captured into both words
  wire [1:0] captured_gather_hit;
  wire [1:0] captured_scatter_hit;

  assign captured_gather_hit[0] = captured[0] && captured[6:1] == capture_gather_tag;
  assign captured_gather_hit[1] = captured[20] && captured[26:21] == capture_gather_tag;
  assign captured_scatter_hit[0] = captured[0] && captured[6:1] == capture_scatter_tag;
  assign captured_scatter_hit[1] = captured[20] && captured[26:21] == capture_scatter_tag;
  wire gather_clk;
  wire scatter_clk;

  vdp_clock_gate u_gather_gate (
    .clk(clk),
    .enable(capture && !capture_scatter),
    .test_enable(scan_en),
    .gated_clk(gather_clk)
  );

  vdp_clock_gate u_scatter_gate (
    .clk(clk),
    .enable(capture && (capture_scatter || capture_both)),
    .test_enable(scan_en),
    .gated_clk(scatter_clk)
  );

  always @(posedge gather_clk) begin
    gather_word <= captured;
    gather_hit <= captured_gather_hit;
  end

  always @(posedge scatter_clk) begin
    scatter_word <= captured;
    scatter_hit <= captured_scatter_hit;
  end

  // operation registers of the capture and compute stages
  wire c_clk;
  wire x_clk;

  vdp_clock_gate u_c_gate (
    .clk(clk),
    .enable(issue && would_pop),
    .test_enable(scan_en),
    .gated_clk(c_clk)
  );

  vdp_clock_gate u_x_gate (
    .clk(clk),
    .enable(c_valid),
    .test_enable(scan_en),
    .gated_clk(x_clk)
  );

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      c_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      c_valid <= issue && would_pop;
      x_valid <= c_valid;
    end
  end

  always @(posedge c_clk) begin
    c_decay <= read_decay;
    c_two <= pop_two;
    c_equal <= head_equal;
    c_gather <= read_decay ? {6'd0, decay_set} : head_gather;
    c_scatter <= head_scatter;
  end

  always @(posedge x_clk) begin
    x_decay <= c_decay;
    x_two <= c_two;
    x_equal <= c_equal;
    x_gather <= c_gather;
    x_scatter <= c_scatter;
  end

  // entry fields: 0 valid, 6:1 tag, 8:7 granularity, 11:9 confidence, 12 set valid, 19:13 set id
  wire [19:0] g0 = gather_word[19:0];
  wire [19:0] g1 = gather_word[39:20];
  wire [19:0] s0 = scatter_word[19:0];
  wire [19:0] s1 = scatter_word[39:20];
  wire [5:0] gather_tag = x_gather[15:10];
  wire [5:0] scatter_tag = x_scatter[15:10];

  wire g_hit0 = gather_hit[0];
  wire s_hit0 = scatter_hit[0];
  wire g_hit = |gather_hit;
  wire s_hit = |scatter_hit;
  wire g_alloc = g0[0] && (!g1[0] || g1[11:9] < g0[11:9]);
  wire s_alloc = s0[0] && (!s1[0] || s1[11:9] < s0[11:9]);

  // two different entries of one set never take the same way
  wire shared_set = !x_two && !x_equal;
  wire g_way = g_hit ? !g_hit0 : (shared_set && s_hit) ? s_hit0 : g_alloc;
  wire s_way = s_hit ? !s_hit0 : shared_set ? !g_way : s_alloc;

  wire [19:7] g_old = g_way ? g1[19:7] : g0[19:7];
  wire [19:12] s_old = s_way ? s1[19:12] : s0[19:12];
  wire [1:0] s_old_gran = s_way ? s1[8:7] : s0[8:7];
  wire g_has = g_hit && g_old[12];
  wire s_has = !x_equal && s_hit && s_old[12];
  wire [6:0] g_id = g_old[19:13];
  wire [6:0] s_id = s_old[19:13];
  reg [6:0] id_counter;
  wire new_id = !g_has && !s_has;
  wire [6:0] set_id = (g_has && s_has) ? ((s_id < g_id) ? s_id : g_id) : g_has ? g_id : s_has ? s_id : id_counter;

  wire in_force = g_old[11:9] >= tune_threshold;
  wire [1:0] g_step = (g_old[8:7] == 2'd0) ? 2'd1 : 2'd2;
  wire [1:0] g_gran = !g_hit ? 2'd1 : in_force ? g_step : g_old[8:7];
  wire [1:0] s_gran = s_hit ? s_old_gran : 2'd0;
  wire [19:0] g_new = {set_id, 1'b1, 3'd7, g_gran, gather_tag, 1'b1};
  wire [19:0] s_new = {set_id, 1'b1, 3'd7, s_gran, scatter_tag, 1'b1};

  wire [19:0] trained0 = !g_way ? g_new : (shared_set && !s_way) ? s_new : g0;
  wire [19:0] trained1 = g_way ? g_new : (shared_set && s_way) ? s_new : g1;
  wire [39:0] scatter_trained = s_way ? {s_new, s0} : {s1, s_new};

  // decay lowers both confidences of the scatter word, floor zero
  wire [2:0] conf0 = s0[11:9];
  wire [2:0] conf1 = s1[11:9];
  wire [2:0] lowered0 = (conf0 == 3'd0) ? 3'd0 : conf0 - 3'd1;
  wire [2:0] lowered1 = (conf1 == 3'd0) ? 3'd0 : conf1 - 3'd1;
  wire [39:0] decayed = {s1[19:12], lowered1, s1[8:0], s0[19:12], lowered0, s0[8:0]};

  wire [39:0] first_data = x_decay ? decayed : {trained1, trained0};

  always @(posedge clk) begin
    if (!rst_n) begin
      id_counter <= 7'd0;
    end else if (x_valid && !x_decay && new_id) begin
      id_counter <= id_counter + 7'd1;
    end
  end

  // write stage: one bank write per cycle, the gather set first
  wire first_clk;
  wire second_clk;

  vdp_clock_gate u_first_gate (
    .clk(clk),
    .enable(x_valid),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  vdp_clock_gate u_second_gate (
    .clk(clk),
    .enable(x_valid && x_two),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always @(posedge first_clk) begin
    w_first_set <= x_gather[9:0];
    w_first_data <= first_data;
  end

  always @(posedge second_clk) begin
    w_second_set <= x_scatter[9:0];
    w_second_data <= scatter_trained;
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      w_first <= 1'b0;
      w_second <= 1'b0;
      w_first_known <= 1'b0;
      w_second_known <= 1'b0;
    end else if (x_valid) begin
      w_first <= 1'b1;
      w_second <= x_two;
      w_first_known <= 1'b1;
      w_second_known <= x_two;
    end else begin
      w_first <= 1'b0;
      w_second <= w_second && w_first;
    end
  end

  assign write_enable = w_first | w_second;
  assign write_bank = w_first ? w_first_set[2:0] : w_second_set[2:0];
  assign write_row = w_first ? w_first_set[9:3] : w_second_set[9:3];
  wire [39:0] written = w_first ? w_first_data : w_second_data;

  assign write_data = {12'd0, written[39:20], 12'd0, written[19:0]};

endmodule
