module vdp #(
  parameter WINDOW_SCATTERS = 6
) (
  input clk,
  input rst_n,
  input agu_valid,
  output agu_ready,
  input agu_scatter,
  input [6:0] agu_rob,
  input [15:0] agu_pc,
  input [7:0] agu_mask,
  input [319:0] agu_addr,
  input [15:0] agu_size,
  output lsu_iss_valid,
  input lsu_iss_ready,
  output [6:0] lsu_iss_rob,
  output lsu_iss_scatter,
  output [7:0] lsu_iss_go,
  output [7:0] lsu_iss_hold,
  output [319:0] lsu_iss_addr,
  output [15:0] lsu_iss_size,
  output lsu_rpl_valid,
  input lsu_rpl_ready,
  output [6:0] lsu_rpl_rob,
  output lsu_rpl_scatter,
  output [7:0] lsu_rpl_go,
  output [319:0] lsu_rpl_addr,
  output [15:0] lsu_rpl_size,
  input lsu_cmt_valid,
  output lsu_cmt_ready,
  input [6:0] lsu_cmt_rob,
  input lsu_vio_valid,
  output lsu_vio_ready,
  input [15:0] lsu_vio_gather_pc,
  input [15:0] lsu_vio_scatter_pc,
  input lsu_sqh_valid,
  output lsu_sqh_ready,
  input [6:0] lsu_sqh_first,
  input [6:0] lsu_sqh_last,
  input apb_clk,
  input apb_rst_n,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr,
  input scan_en,
  input test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0] scan_out
);

  localparam W = WINDOW_SCATTERS;

  wire core_rst_n;
  wire apb_clk_int;
  wire apb_rst_sync_n;

  // input stage
  wire s1_valid;
  wire s1_fire;
  wire s1_kill;
  wire s1_scatter;
  wire [6:0] s1_rob;
  wire [15:0] s1_pc;
  wire [7:0] s1_mask;
  wire [319:0] s1_addr;
  wire [15:0] s1_size;
  wire [295:0] s1_granule;
  wire s1_advance;

  // window and array
  wire sq_valid;
  wire [6:0] sq_first;
  wire [6:0] sq_span;
  wire [3:0] s1_slot;
  wire [W-1:0] slot_valid;
  wire [W*296-1:0] granule;
  wire [W*8-1:0] lane_valid;
  wire [W-1:0] freed;
  wire release_hint;
  wire [8*W-1:0] conflict;
  wire [3:0] window_slots;

  // predictor and store-set table
  wire s2_valid;
  wire s2_fire;
  wire [1:0] s3_gran;
  wire s3_set_valid;
  wire [6:0] s3_set_id;
  wire pred_stall;
  wire sweep_busy;
  wire walk_behind;
  wire lfst_clear;
  wire vio_ready;
  wire [2:0] queue_count;
  wire lfst_hit;
  wire [3:0] lfst_slot;
  wire lfst_write;
  wire [3:0] lfst_write_slot;

  // issue, sequencer and replay
  wire iss_room;
  wire push;
  wire alloc;
  wire s4_scatter;
  wire [6:0] s4_rob;
  wire [7:0] s4_go;
  wire [7:0] s4_hold;
  wire [319:0] s4_addr;
  wire [15:0] s4_size;
  wire [8*W-1:0] s4_wait;
  wire seq_room;
  wire [4:0] alloc_index;
  wire issued_valid;
  wire [4:0] issued_index;
  wire [3:0] held_lanes;
  wire replay_room_one;
  wire replay_room_two;
  wire replay_valid;
  wire replay_scatter;
  wire [6:0] replay_rob;
  wire [7:0] replay_go;
  wire [319:0] replay_addr;
  wire [15:0] replay_size;
  wire [5:0] seq_entries;

  // registers and events
  wire ctrl_enable;
  wire ctrl_train;
  // the counters are gated inside the register block
  /* verilator lint_off UNUSEDSIGNAL */
  wire ctrl_count;
  /* verilator lint_on UNUSEDSIGNAL */
  wire ctrl_override_en;
  wire [1:0] ctrl_override_gran;
  wire [2:0] tune_threshold;
  wire [3:0] tune_decay;
  wire flush_start;
  wire core_up;
  wire request;
  wire [11:0] request_addr;
  wire request_write;
  wire [31:0] request_wdata;
  wire acknowledge;
  wire [31:0] response_rdata;
  wire response_error;
  wire event_accept;
  wire event_replay;
  wire event_violation;
  wire event_evict;
  wire event_unmatched;
  wire event_squash;

  assign lsu_vio_ready = vio_ready & core_rst_n;
  assign scan_out = 8'd0;

  // clocks and resets
  vdp_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  vdp_clock_mux u_apb_clock (
    .select(test_mode),
    .clk_one(clk),
    .clk_zero(apb_clk),
    .clk_out(apb_clk_int)
  );

  vdp_reset_sync u_apb_reset (
    .clk(apb_clk_int),
    .rst_n(apb_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(apb_rst_sync_n)
  );

  // pipeline
  vdp_in u_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .agu_valid(agu_valid),
    .agu_ready(agu_ready),
    .agu_scatter(agu_scatter),
    .agu_rob(agu_rob),
    .agu_pc(agu_pc),
    .agu_mask(agu_mask),
    .agu_addr(agu_addr),
    .agu_size(agu_size),
    .sweep_busy(sweep_busy),
    .walk_behind(walk_behind),
    .flush_start(flush_start),
    .pred_stall(pred_stall),
    .s1_advance(s1_advance),
    .sq_valid(sq_valid),
    .sq_first(sq_first),
    .sq_span(sq_span),
    .s1_valid(s1_valid),
    .s1_fire(s1_fire),
    .s1_kill(s1_kill),
    .s1_scatter(s1_scatter),
    .s1_rob(s1_rob),
    .s1_pc(s1_pc),
    .s1_mask(s1_mask),
    .s1_addr(s1_addr),
    .s1_size(s1_size),
    .s1_granule(s1_granule),
    .event_accept(event_accept)
  );

  vdp_window #(
    .WINDOW_SCATTERS(W)
  ) u_window (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lsu_cmt_valid(lsu_cmt_valid),
    .lsu_cmt_ready(lsu_cmt_ready),
    .lsu_cmt_rob(lsu_cmt_rob),
    .lsu_sqh_valid(lsu_sqh_valid),
    .lsu_sqh_ready(lsu_sqh_ready),
    .lsu_sqh_first(lsu_sqh_first),
    .lsu_sqh_last(lsu_sqh_last),
    .sq_valid(sq_valid),
    .sq_first(sq_first),
    .sq_span(sq_span),
    .s1_valid(s1_valid),
    .s1_fire(s1_fire),
    .s1_kill(s1_kill),
    .s1_scatter(s1_scatter),
    .s1_rob(s1_rob),
    .s1_mask(s1_mask),
    .s1_granule(s1_granule),
    .s1_slot(s1_slot),
    .slot_valid(slot_valid),
    .granule(granule),
    .lane_valid(lane_valid),
    .freed(freed),
    .release_hint(release_hint),
    .event_evict(event_evict),
    .event_unmatched(event_unmatched),
    .event_squash(event_squash),
    .slots_used(window_slots)
  );

  vdp_cmp_array #(
    .WINDOW_SCATTERS(W)
  ) u_cmp (
    .s1_mask(s1_mask),
    .s1_granule(s1_granule),
    .slot_valid(slot_valid),
    .granule(granule),
    .lane_valid(lane_valid),
    .freed(freed),
    .conflict(conflict)
  );

  vdp_pred u_pred (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .s1_valid(s1_valid),
    .s1_fire(s1_fire),
    .s1_pc(s1_pc),
    .s2_valid(s2_valid),
    .s2_fire(s2_fire),
    .s3_gran(s3_gran),
    .s3_set_valid(s3_set_valid),
    .s3_set_id(s3_set_id),
    .pred_stall(pred_stall),
    .sweep_busy(sweep_busy),
    .walk_behind(walk_behind),
    .lfst_clear(lfst_clear),
    .vio_valid(lsu_vio_valid),
    .vio_ready(vio_ready),
    .vio_gather_pc(lsu_vio_gather_pc),
    .vio_scatter_pc(lsu_vio_scatter_pc),
    .vio_accepted(event_violation),
    .queue_count(queue_count),
    .ctrl_enable(ctrl_enable),
    .ctrl_train(ctrl_train),
    .ctrl_override_en(ctrl_override_en),
    .ctrl_override_gran(ctrl_override_gran),
    .tune_threshold(tune_threshold),
    .tune_decay(tune_decay),
    .flush_start(flush_start)
  );

  vdp_lfst #(
    .WINDOW_SCATTERS(W)
  ) u_lfst (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(lfst_clear),
    .index(s3_set_id),
    .hit(lfst_hit),
    .slot(lfst_slot),
    .write(lfst_write),
    .write_slot(lfst_write_slot),
    .freed(freed),
    .release_hint(release_hint)
  );

  vdp_verdict #(
    .WINDOW_SCATTERS(W)
  ) u_verdict (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .s1_fire(s1_fire),
    .s1_kill(s1_kill),
    .s1_scatter(s1_scatter),
    .s1_rob(s1_rob),
    .s1_slot(s1_slot),
    .s1_mask(s1_mask),
    .s1_addr(s1_addr),
    .s1_size(s1_size),
    .conflict(conflict),
    .s1_advance(s1_advance),
    .s2_valid(s2_valid),
    .s2_fire(s2_fire),
    .s3_gran(s3_gran),
    .s3_set_valid(s3_set_valid),
    .lfst_hit(lfst_hit),
    .lfst_slot(lfst_slot),
    .lfst_write(lfst_write),
    .lfst_write_slot(lfst_write_slot),
    .freed(freed),
    .release_hint(release_hint),
    .sq_valid(sq_valid),
    .sq_first(sq_first),
    .sq_span(sq_span),
    .iss_room(iss_room),
    .seq_room(seq_room),
    .push(push),
    .alloc(alloc),
    .s4_scatter(s4_scatter),
    .s4_rob(s4_rob),
    .s4_go(s4_go),
    .s4_hold(s4_hold),
    .s4_addr(s4_addr),
    .s4_size(s4_size),
    .s4_wait(s4_wait)
  );

  vdp_seq #(
    .WINDOW_SCATTERS(W)
  ) u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .alloc(alloc),
    .alloc_rob(s4_rob),
    .alloc_scatter(s4_scatter),
    .alloc_hold(s4_hold),
    .alloc_wait(s4_wait),
    .alloc_addr(s4_addr),
    .alloc_size(s4_size),
    .free_available(seq_room),
    .alloc_index(alloc_index),
    .issued_valid(issued_valid),
    .issued_index(issued_index),
    .freed(freed),
    .release_hint(release_hint),
    .sq_valid(sq_valid),
    .sq_first(sq_first),
    .sq_span(sq_span),
    .rpl_room_one(replay_room_one),
    .rpl_room_two(replay_room_two),
    .rpl_valid(replay_valid),
    .rpl_rob(replay_rob),
    .rpl_scatter(replay_scatter),
    .rpl_go(replay_go),
    .rpl_addr(replay_addr),
    .rpl_size(replay_size),
    .entries_used(seq_entries)
  );

  vdp_out u_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_scatter(s4_scatter),
    .push_rob(s4_rob),
    .push_go(s4_go),
    .push_hold(s4_hold),
    .push_addr(s4_addr),
    .push_size(s4_size),
    .push_entry(alloc_index),
    .iss_room(iss_room),
    .lsu_iss_valid(lsu_iss_valid),
    .lsu_iss_ready(lsu_iss_ready),
    .lsu_iss_rob(lsu_iss_rob),
    .lsu_iss_scatter(lsu_iss_scatter),
    .lsu_iss_go(lsu_iss_go),
    .lsu_iss_hold(lsu_iss_hold),
    .lsu_iss_addr(lsu_iss_addr),
    .lsu_iss_size(lsu_iss_size),
    .issued_valid(issued_valid),
    .issued_index(issued_index),
    .held_lanes(held_lanes),
    .replay_valid(replay_valid),
    .replay_scatter(replay_scatter),
    .replay_rob(replay_rob),
    .replay_go(replay_go),
    .replay_addr(replay_addr),
    .replay_size(replay_size),
    .replay_room_one(replay_room_one),
    .replay_room_two(replay_room_two),
    .lsu_rpl_valid(lsu_rpl_valid),
    .lsu_rpl_ready(lsu_rpl_ready),
    .lsu_rpl_rob(lsu_rpl_rob),
    .lsu_rpl_scatter(lsu_rpl_scatter),
    .lsu_rpl_go(lsu_rpl_go),
    .lsu_rpl_addr(lsu_rpl_addr),
    .lsu_rpl_size(lsu_rpl_size),
    .event_replay(event_replay),
    .sq_valid(sq_valid),
    .sq_first(sq_first),
    .sq_span(sq_span)
  );

  // registers
  vdp_csr u_csr (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .core_up(core_up),
    .ctrl_enable(ctrl_enable),
    .ctrl_train(ctrl_train),
    .ctrl_count(ctrl_count),
    .ctrl_override_en(ctrl_override_en),
    .ctrl_override_gran(ctrl_override_gran),
    .tune_threshold(tune_threshold),
    .tune_decay(tune_decay),
    .flush_start(flush_start),
    .sweep_busy(sweep_busy),
    .seq_entries(seq_entries),
    .window_slots(window_slots),
    .queue_count(queue_count),
    .event_accept(event_accept),
    .event_issue_held(issued_valid),
    .held_lanes(held_lanes),
    .event_replay(event_replay),
    .event_violation(event_violation),
    .event_evict(event_evict),
    .event_unmatched(event_unmatched),
    .event_squash(event_squash)
  );

  vdp_apb u_apb (
    .clk(apb_clk_int),
    .rst_n(apb_rst_sync_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .core_up(core_up)
  );

endmodule
