`timescale 1ns/1ps

package vdp_tb_pkg;

  class tb_instr;
    int unsigned seq;
    bit scatter;
    bit [6:0] rob;
    bit [15:0] pc;
    bit [7:0] mask;
    bit [319:0] addr;
    bit [15:0] size;
    longint not_before;
    longint accepted = -1;
    longint presented = -1;
    longint issued = -1;
    longint squashed = -1;
    longint delivered_at = -1;
    bit [7:0] go;
    bit [7:0] hold;
    bit [7:0] delivered;
    int commit_delay;
    bit commit_hold;
    bit committed;
    longint committed_at = -1;
    bit done;
    bit check_hold;
    bit [7:0] want_hold;
    int strict;
  endclass

  class apb_op;
    bit write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit error;
    bit done;
    bit abandoned;
    bit check;
    longint setup_cycle;
    longint done_cycle;
    longint setup_apb;
    longint done_apb;
    int waits;
    int history = -1;
  endclass

endpackage

module vdp_tb;
  import vdp_ref_pkg::*;
  import vdp_tb_pkg::*;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] TUNE = 12'h004;
  localparam bit [11:0] FLUSH = 12'h008;
  localparam bit [11:0] STATUS = 12'h00c;
  localparam bit [11:0] COUNT0 = 12'h010;

  logic clk = 0;
  logic rst_n = 1;
  logic agu_valid = 0;
  wire agu_ready;
  logic agu_scatter = 0;
  logic [6:0] agu_rob = 0;
  logic [15:0] agu_pc = 0;
  logic [7:0] agu_mask = 0;
  logic [319:0] agu_addr = 0;
  logic [15:0] agu_size = 0;
  wire lsu_iss_valid;
  logic lsu_iss_ready = 0;
  wire [6:0] lsu_iss_rob;
  wire lsu_iss_scatter;
  wire [7:0] lsu_iss_go;
  wire [7:0] lsu_iss_hold;
  wire [319:0] lsu_iss_addr;
  wire [15:0] lsu_iss_size;
  wire lsu_rpl_valid;
  logic lsu_rpl_ready = 0;
  wire [6:0] lsu_rpl_rob;
  wire lsu_rpl_scatter;
  wire [7:0] lsu_rpl_go;
  wire [319:0] lsu_rpl_addr;
  wire [15:0] lsu_rpl_size;
  logic lsu_cmt_valid = 0;
  wire lsu_cmt_ready;
  logic [6:0] lsu_cmt_rob = 0;
  logic lsu_vio_valid = 0;
  wire lsu_vio_ready;
  logic [15:0] lsu_vio_gather_pc = 0;
  logic [15:0] lsu_vio_scatter_pc = 0;
  logic lsu_sqh_valid = 0;
  wire lsu_sqh_ready;
  logic [6:0] lsu_sqh_first = 0;
  logic [6:0] lsu_sqh_last = 0;
  logic apb_clk = 0;
  logic apb_rst_n = 1;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  vdp dut (.*);

  // run settings
  real period_ns = 1.25;
  real clk_half = 0.625;
  real apb_phase_ns = 0.0;
  string test = "workload";
  int seed = 1;
  int errors = 0;
  longint watchdog_cycles = 400000;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = period_ns / 2.0;
    // a different phase between the clocks in every run
    apb_phase_ns = real'((seed * 7919 + test.len() * 613 + test.getc(0) * 37) % 997) / 100.0;
    void'($urandom(seed * 1000 + test.len() * 17 + test.getc(0)));
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(0.05);
    #(apb_phase_ns);
    forever #5 apb_clk = ~apb_clk;
  end

  // bench state

  vdp_ref model;
  longint cycle = 0;
  longint apb_cycle = 0;
  bit checks_on = 0;
  bit core_in_reset = 1;
  longint reset_release = -1000000;
  longint agu_ready_rise = -1;
  int unsigned next_seq = 1;
  bit [6:0] next_tag = 0;
  tb_instr tag_owner[int];
  tb_instr agu_queue[$];
  tb_instr agu_current;
  int offer_limit = 0;
  tb_instr await_issue[$];
  tb_instr live[$];
  tb_instr commit_queue[$];
  tb_instr commit_current;
  tb_instr replay_owner[int];
  tb_instr iss_current;
  bit iss_presenting = 0;
  tb_instr rpl_current;
  bit rpl_presenting = 0;
  longint rpl_first;
  bit [7:0] rpl_lanes;
  bit [6:0] rpl_rob;
  bit rpl_scatter;
  bit [319:0] rpl_addr;
  bit [15:0] rpl_size;
  bit [15:0] vio_queue_gather[$];
  bit [15:0] vio_queue_scatter[$];
  bit vio_busy = 0;
  int squash_wanted = 0;
  bit squash_busy = 0;
  bit squash_offer = 0;
  bit [6:0] squash_first;
  bit [6:0] squash_last;
  tb_instr withdrawn[$];
  tb_instr stale[$];
  bit [7:0] stale_due[$];
  bit reset_tags[int];
  int default_commit_delay = 4;
  bit keep_valids_in_reset = 0;
  bit strict_all = 0;
  longint last_iss_low = -1000;
  longint last_vio_accept = -1000;
  longint last_sqh_accept = -1000;
  int rpl_ready_run = 0;
  int iss_ready_pct = 100;
  int rpl_ready_pct = 100;
  int iss_force = -1;
  int rpl_force = -1;
  longint sure_sweep_lo[$];
  longint sure_sweep_hi[$];
  longint maybe_sweep_lo[$];
  longint maybe_sweep_hi[$];
  bit [36:0] granule_count = 0;
  bit [36:0] recent[$];
  longint vio_accepted_count = 0;

  // gathers made as the AGU takes them, behind anything queued, for the decay cases
  bit stream_on = 0;
  bit [5:0] stream_tag = 0;
  bit [2:0] stream_bank = 0;
  int stream_made = 0;
  bit stream_follow = 0;
  int follow_state = 0;
  longint follow_mark = 0;
  tb_instr stream_taken[$];
  longint stream_lost[$];

  // figures
  longint accepted_count = 0;
  longint replay_count = 0;
  longint accept_at_256 = -1;
  longint accept_at_1792 = -1;
  longint replay_at_256 = -1;
  longint replay_at_1024 = -1;
  longint last_accept = -1;
  longint max_latency = 0;

  // last sampled outputs, for the hold rule
  logic [6:0] prev_iss_rob;
  logic prev_iss_scatter;
  logic [7:0] prev_iss_go;
  logic [7:0] prev_iss_hold;
  logic [319:0] prev_iss_addr;
  logic [15:0] prev_iss_size;
  logic [6:0] prev_rpl_rob;
  logic prev_rpl_scatter;
  logic [7:0] prev_rpl_go;
  logic [319:0] prev_rpl_addr;
  logic [15:0] prev_rpl_size;

  initial
    model = new();

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t cycle %0d: %s", $time, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // instruction building

  function automatic bit [36:0] fresh_granule();
    granule_count++;
    return (granule_count * 37'h0_9e37_79b9) ^ 37'h15_5a5a_a5a5;
  endfunction

  function automatic void set_lane(tb_instr t, int l, bit [36:0] granule, int size);
    bit [2:0] offset = 3'(($urandom % (8 >> size)) << size);
    t.addr[40 * l +: 40] = {granule, offset};
    t.size[2 * l +: 2] = 2'(size);
  endfunction

  function automatic bit [36:0] granule_of(tb_instr t, int l);
    return t.addr[40 * l + 3 +: 37];
  endfunction

  function automatic tb_instr make(bit scatter, bit [15:0] pc, bit [7:0] mask);
    tb_instr t = new();
    t.scatter = scatter;
    t.pc = pc;
    t.mask = mask;
    for (int l = 0; l < 8; l++)
      set_lane(t, l, fresh_granule(), $urandom % 4);
    t.commit_delay = default_commit_delay;
    return t;
  endfunction

  function automatic void push(tb_instr t);
    agu_queue.push_back(t);
  endfunction

  function automatic void expect_hold(tb_instr t, bit [7:0] hold);
    t.check_hold = 1;
    t.want_hold = hold;
  endfunction

  // the LSU side: delivery bookkeeping

  function automatic void finish_instr(tb_instr t);
    t.done = 1;
    foreach (live[i])
      if (live[i] == t) begin
        live.delete(i);
        break;
      end
    if (tag_owner.exists(t.rob) && tag_owner[t.rob] == t)
      tag_owner.delete(t.rob);
  endfunction

  function automatic void deliver(tb_instr t, bit [7:0] lanes);
    if ((t.delivered & lanes) != 0)
      fail($sformatf("rob %h lanes %b delivered twice", t.rob, t.delivered & lanes));
    t.delivered |= lanes;
    if (t.delivered == t.mask && t.issued >= 0 && t.delivered_at < 0) begin
      t.delivered_at = cycle;
      if (!t.scatter && t.squashed < 0)
        finish_instr(t);
    end
  endfunction

  function automatic int sequencer_estimate();
    int n = 0;
    foreach (live[i])
      if (live[i].presented < 0 || (live[i].hold & ~live[i].delivered) != 0)
        n++;
    return n;
  endfunction

  // sweeps seen from the registers

  function automatic void add_sweep(longint sure_lo, longint sure_hi, longint maybe_lo, longint maybe_hi);
    sure_sweep_lo.push_back(sure_lo);
    sure_sweep_hi.push_back(sure_hi);
    maybe_sweep_lo.push_back(maybe_lo);
    maybe_sweep_hi.push_back(maybe_hi);
  endfunction

  function automatic void sweep_bounds(longint lo, longint hi, output bit must, output bit may);
    must = 0;
    may = 0;
    foreach (sure_sweep_lo[i])
      if (lo >= sure_sweep_lo[i] && hi <= sure_sweep_hi[i])
        must = 1;
    foreach (maybe_sweep_lo[i])
      if (hi >= maybe_sweep_lo[i] && lo <= maybe_sweep_hi[i])
        may = 1;
  endfunction

  // core side, every clk edge

  // lanes still due when the core reset falls must never reach the LSU, and their tags are handed out again
  function automatic void reset_entered();
    foreach (live[i]) begin
      reset_tags[live[i].rob] = 1;
      if ((live[i].mask & ~live[i].delivered) != 0) begin
        stale.push_back(live[i]);
        stale_due.push_back(live[i].mask & ~live[i].delivered);
      end
    end
    while (stale.size() > 400) begin
      void'(stale.pop_front());
      void'(stale_due.pop_front());
    end
    next_tag = (live.size() > 0) ? live[0].rob : 7'd0;
    recent.delete();
    model.reset(cycle);
    await_issue.delete();
    live.delete();
    commit_queue.delete();
    replay_owner.delete();
    tag_owner.delete();
    iss_presenting = 0;
    rpl_presenting = 0;
    iss_current = null;
    rpl_current = null;
    commit_current = null;
    squash_busy = 0;
    squash_wanted = 0;
    squash_offer = 0;
    if (agu_current != null) begin
      agu_current.rob = next_tag;
      next_tag++;
      tag_owner[agu_current.rob] = agu_current;
      agu_rob <= agu_current.rob;
    end
    accepted_count = 0;
    replay_count = 0;
    rpl_ready_run = 0;
  endfunction

  function automatic void check_reset_outputs();
    if (agu_ready || lsu_cmt_ready || lsu_vio_ready || lsu_sqh_ready)
      fail($sformatf("ready high in reset (agu %b cmt %b vio %b sqh %b)", agu_ready, lsu_cmt_ready, lsu_vio_ready,
                     lsu_sqh_ready));
    if (lsu_iss_valid || lsu_rpl_valid)
      fail($sformatf("valid high in reset (iss %b rpl %b)", lsu_iss_valid, lsu_rpl_valid));
  endfunction

  function automatic void release_checks();
    if (lsu_iss_rob !== 0 || lsu_iss_scatter !== 0 || lsu_iss_go !== 0 || lsu_iss_hold !== 0 || lsu_iss_addr !== 0 ||
        lsu_iss_size !== 0)
      fail("issue outputs not zero after core reset");
    if (lsu_rpl_rob !== 0 || lsu_rpl_scatter !== 0 || lsu_rpl_go !== 0 || lsu_rpl_addr !== 0 || lsu_rpl_size !== 0)
      fail("replay outputs not zero after core reset");
    if (lsu_iss_valid !== 0 || lsu_rpl_valid !== 0 || agu_ready !== 0 || lsu_vio_ready !== 0)
      fail("valid or ready high in the first cycle after core reset");
    add_sweep(cycle + 2, cycle + 125, cycle - 1, cycle + 170);
    lsu_cmt_valid <= 0;
    lsu_sqh_valid <= 0;
    agu_ready_rise = -1;
  endfunction

  function automatic void monitor_agu();
    if (!(agu_valid && agu_ready))
      return;
    if (agu_current == null) begin
      fail("AGU transfer with nothing offered");
      return;
    end
    agu_current.accepted = cycle;
    agu_current.seq = next_seq++;
    if (reset_tags.exists(agu_current.rob))
      reset_tags.delete(agu_current.rob);
    model.accept(agu_current.seq, agu_current.scatter, agu_current.rob, agu_current.pc, agu_current.mask,
                 agu_current.addr, cycle);
    await_issue.push_back(agu_current);
    live.push_back(agu_current);
    if (agu_current.scatter)
      commit_queue.push_back(agu_current);
    accepted_count++;
    if (accepted_count == 256)
      accept_at_256 = cycle;
    if (accepted_count == 1792)
      accept_at_1792 = cycle;
    last_accept = cycle;
    if (stream_on)
      stream_taken.push_back(agu_current);
    agu_current = null;
  endfunction

  function automatic bit carries(tb_instr t, bit [7:0] lanes, bit [319:0] addr, bit [6:0] rob);
    if (t == null || t.rob != rob || lanes == 0)
      return 0;
    for (int l = 0; l < 8; l++)
      if (lanes[l] && t.addr[40 * l +: 40] != addr[40 * l +: 40])
        return 0;
    return 1;
  endfunction

  // A transfer that matches what the bench expects is taken as that instruction, since a later instruction can
  // carry a granule of an older one.
  function automatic void check_stale(bit [7:0] lanes, bit [319:0] addr, bit [6:0] rob, string channel, tb_instr want);
    if (carries(want, lanes, addr, rob))
      return;
    foreach (stale[i])
      if ((lanes & ~stale_due[i]) == 0 && carries(stale[i], lanes, addr, rob))
        fail($sformatf("%s of rob %h carries lanes %b of an instruction accepted before a core reset", channel, rob,
                       lanes));
    foreach (withdrawn[i])
      if (carries(withdrawn[i], lanes, addr, rob))
        fail($sformatf("%s of rob %h carries the instruction withdrawn from the AGU port by a squash", channel, rob));
  endfunction

  function automatic void check_issue_data(tb_instr t);
    if (lsu_iss_rob !== t.rob || lsu_iss_scatter !== t.scatter || lsu_iss_addr !== t.addr || lsu_iss_size !== t.size)
      fail($sformatf("issue shows rob %h scatter %b, expected rob %h scatter %b (or its lanes differ)", lsu_iss_rob,
                     lsu_iss_scatter, t.rob, t.scatter));
  endfunction

  function automatic void monitor_issue();
    tb_instr head;
    if (!lsu_iss_valid) begin
      if (iss_presenting) begin
        if (!(iss_current.squashed >= 0 && cycle >= iss_current.squashed + 2))
          fail($sformatf("lsu_iss_valid fell without a transfer of rob %h", iss_current.rob));
        iss_presenting = 0;
      end
      if (lsu_iss_rob !== prev_iss_rob || lsu_iss_scatter !== prev_iss_scatter || lsu_iss_go !== prev_iss_go ||
          lsu_iss_hold !== prev_iss_hold || lsu_iss_addr !== prev_iss_addr || lsu_iss_size !== prev_iss_size)
        fail("issue outputs changed while lsu_iss_valid was low");
      return;
    end
    while (await_issue.size() > 0) begin
      if (!(await_issue[0].squashed >= 0 && cycle >= await_issue[0].squashed + 2))
        break;
      if (iss_presenting && iss_current == await_issue[0])
        iss_presenting = 0;
      void'(await_issue.pop_front());
    end
    if (await_issue.size() == 0) begin
      fail($sformatf("lsu_iss_valid with rob %h and no instruction outstanding", lsu_iss_rob));
      return;
    end
    head = await_issue[0];
    if (!iss_presenting)
      check_stale(lsu_iss_go | lsu_iss_hold, lsu_iss_addr, lsu_iss_rob, "issue", head);
    if (iss_presenting && iss_current != head) begin
      fail($sformatf("issue channel left rob %h for rob %h without a transfer", iss_current.rob, head.rob));
      iss_presenting = 0;
    end
    check_issue_data(head);
    if (!iss_presenting) begin
      head.presented = cycle;
      head.go = lsu_iss_go;
      head.hold = lsu_iss_hold;
      if ((lsu_iss_go & lsu_iss_hold) != 0 || (lsu_iss_go | lsu_iss_hold) != head.mask)
        fail($sformatf("rob %h mask %b split into go %b and hold %b", head.rob, head.mask, lsu_iss_go, lsu_iss_hold));
      if (cycle < head.accepted + 5)
        fail($sformatf("rob %h presented %0d cycles after acceptance", head.rob, cycle - head.accepted));
      if ((head.strict > 0 || strict_all) && last_iss_low < head.accepted - 10 &&
          last_vio_accept < head.accepted - 40 && (head.strict == 2 || sequencer_estimate() < 24) &&
          cycle != head.accepted + 5)
        fail($sformatf("rob %h presented %0d cycles after acceptance with nothing stalling", head.rob,
                       cycle - head.accepted));
      if (cycle - head.accepted > max_latency)
        max_latency = cycle - head.accepted;
      if (head.check_hold && lsu_iss_hold != head.want_hold)
        fail($sformatf("rob %h pc %h: hold %b, expected %b", head.rob, head.pc, lsu_iss_hold, head.want_hold));
      model.present(head.seq, lsu_iss_go, lsu_iss_hold, cycle);
    end else if (lsu_iss_go !== head.go || lsu_iss_hold !== head.hold)
      fail($sformatf("rob %h go/hold changed while waiting for lsu_iss_ready", head.rob));
    if (lsu_iss_ready) begin
      head.issued = cycle;
      model.issue(head.seq, cycle);
      if (head.hold != 0)
        replay_owner[head.rob] = head;
      deliver(head, head.go);
      void'(await_issue.pop_front());
      iss_presenting = 0;
    end else begin
      iss_presenting = 1;
      iss_current = head;
    end
  endfunction

  function automatic void monitor_replay();
    tb_instr owner;
    if (!lsu_rpl_valid) begin
      if (rpl_presenting) begin
        if (!(rpl_current.squashed >= 0 && cycle >= rpl_current.squashed + 2))
          fail($sformatf("lsu_rpl_valid fell without a transfer of rob %h", rpl_current.rob));
        rpl_presenting = 0;
      end
      if (lsu_rpl_rob !== prev_rpl_rob || lsu_rpl_scatter !== prev_rpl_scatter || lsu_rpl_go !== prev_rpl_go ||
          lsu_rpl_addr !== prev_rpl_addr || lsu_rpl_size !== prev_rpl_size)
        fail("replay outputs changed while lsu_rpl_valid was low");
      return;
    end
    if (rpl_presenting)
      if (rpl_current.squashed >= 0 && cycle >= rpl_current.squashed + 2)
        rpl_presenting = 0;
    if (rpl_presenting) begin
      owner = rpl_current;
      if (lsu_rpl_rob !== rpl_rob || lsu_rpl_go !== rpl_lanes || lsu_rpl_scatter !== rpl_scatter ||
          lsu_rpl_addr !== rpl_addr || lsu_rpl_size !== rpl_size)
        fail($sformatf("replay of rob %h changed while waiting for lsu_rpl_ready", rpl_rob));
    end else begin
      bit [319:0] want_addr = 0;
      bit [15:0] want_size = 0;
      check_stale(lsu_rpl_go, lsu_rpl_addr, lsu_rpl_rob, "replay",
                  replay_owner.exists(lsu_rpl_rob) ? replay_owner[lsu_rpl_rob] : null);
      if (!replay_owner.exists(lsu_rpl_rob)) begin
        fail($sformatf("replay of rob %h, which has no held lanes", lsu_rpl_rob));
        return;
      end
      owner = replay_owner[lsu_rpl_rob];
      if (owner.issued < 0 || owner.issued >= cycle)
        fail($sformatf("replay of rob %h before its issue transfer", owner.rob));
      if (owner.squashed >= 0 && cycle >= owner.squashed + 2)
        fail($sformatf("replay of rob %h, squashed in cycle %0d", owner.rob, owner.squashed));
      if (lsu_rpl_go == 0 || (lsu_rpl_go & ~(owner.hold & ~owner.delivered)) != 0)
        fail($sformatf("replay of rob %h releases lanes %b, held lanes still due %b", owner.rob, lsu_rpl_go,
                       owner.hold & ~owner.delivered));
      for (int l = 0; l < 8; l++)
        if (lsu_rpl_go[l]) begin
          want_addr[40 * l +: 40] = owner.addr[40 * l +: 40];
          want_size[2 * l +: 2] = owner.size[2 * l +: 2];
        end
      if (lsu_rpl_addr !== want_addr || lsu_rpl_size !== want_size || lsu_rpl_scatter !== owner.scatter)
        fail($sformatf("replay of rob %h lanes %b carries wrong kind, addresses or sizes", owner.rob, lsu_rpl_go));
      rpl_current = owner;
      rpl_first = cycle;
      rpl_lanes = lsu_rpl_go;
      rpl_rob = lsu_rpl_rob;
      rpl_scatter = lsu_rpl_scatter;
      rpl_addr = lsu_rpl_addr;
      rpl_size = lsu_rpl_size;
    end
    if (lsu_rpl_ready) begin
      deliver(owner, rpl_lanes);
      model.replay(owner.seq, rpl_lanes, rpl_first, cycle);
      replay_count++;
      if (replay_count == 256)
        replay_at_256 = cycle;
      if (replay_count == 1024)
        replay_at_1024 = cycle;
      if ((owner.hold & ~owner.delivered) == 0 && replay_owner.exists(owner.rob) && replay_owner[owner.rob] == owner)
        replay_owner.delete(owner.rob);
      rpl_presenting = 0;
    end else
      rpl_presenting = 1;
  endfunction

  function automatic void monitor_lsu_inputs();
    if (lsu_cmt_valid && lsu_cmt_ready) begin
      model.commit(lsu_cmt_rob, cycle);
      if (commit_current != null) begin
        commit_current.committed = 1;
        commit_current.committed_at = cycle;
        foreach (commit_queue[i])
          if (commit_queue[i] == commit_current) begin
            commit_queue.delete(i);
            break;
          end
        finish_instr(commit_current);
      end
      commit_current = null;
    end
    if (lsu_vio_valid && lsu_vio_ready) begin
      model.violation(lsu_vio_gather_pc, lsu_vio_scatter_pc, cycle);
      last_vio_accept = cycle;
      vio_accepted_count++;
      vio_busy = 0;
    end
    if (lsu_sqh_valid && lsu_sqh_ready) begin
      model.squash(lsu_sqh_first, lsu_sqh_last, cycle);
      last_sqh_accept = cycle;
      for (int i = live.size() - 1; i >= 0; i--)
        if (live[i].accepted <= cycle && in_range(live[i].rob, lsu_sqh_first, lsu_sqh_last)) begin
          tb_instr t = live[i];
          t.squashed = cycle;
          foreach (commit_queue[k])
            if (commit_queue[k] == t) begin
              commit_queue.delete(k);
              break;
            end
          finish_instr(t);
        end
      // an instruction still waiting on the AGU port is withdrawn, and its tag is handed out again
      if (agu_current != null && in_range(agu_current.rob, lsu_sqh_first, lsu_sqh_last)) begin
        agu_current.squashed = cycle;
        withdrawn.push_back(agu_current);
        finish_instr(agu_current);
        agu_current = null;
      end
      next_tag = lsu_sqh_first;
      squash_busy = 0;
      squash_wanted = 0;
      squash_offer = 0;
    end
  endfunction

  function automatic void cleanup_replay_owners();
    int keys[$];
    foreach (replay_owner[k])
      if (replay_owner[k].squashed >= 0 && cycle >= replay_owner[k].squashed + 2)
        keys.push_back(k);
    foreach (keys[i])
      replay_owner.delete(keys[i]);
  endfunction

  function automatic void check_readies();
    longint since = cycle - reset_release;
    if (since < 128 && (agu_ready || lsu_vio_ready))
      fail($sformatf("agu_ready or lsu_vio_ready high %0d cycles after core reset, during the sweep", since));
    if (since >= 5 && (!lsu_cmt_ready || !lsu_sqh_ready))
      fail($sformatf("lsu_cmt_ready or lsu_sqh_ready low %0d cycles after core reset", since));
    if (agu_ready && agu_ready_rise < 0) begin
      agu_ready_rise = cycle;
      if (since > 170)
        fail($sformatf("agu_ready rose %0d cycles after core reset", since));
    end
    if (since == 200 && agu_ready_rise < 0)
      fail("agu_ready still low 200 cycles after core reset");
    foreach (sure_sweep_lo[i])
      if (cycle >= sure_sweep_lo[i] && cycle <= sure_sweep_hi[i] && (agu_ready || lsu_vio_ready))
        fail("agu_ready or lsu_vio_ready high during a sweep");
  endfunction

  function automatic bit ready_to_offer();
    tb_instr t;
    if (agu_queue.size() == 0)
      return 0;
    t = agu_queue[0];
    return t.not_before <= cycle;
  endfunction

  // With stream_follow the stream keeps to the bank of the set that the walk at N = 1 visits next. It holds its bank
  // until a visit takes a lookup cycle, seen as the cycle lost at L. The next set on that bank takes its cycle at
  // L + 16, asking for it at L + 14, and the instruction accepted in that cycle is the one that S1 holds when the
  // set after it falls due, so the stream moves on one bank from the offer in L + 14. From then on the late visits
  // take a cycle every three cycles, and the instruction offered in each lost cycle is held in S1 while the next
  // visit asks for its cycle, so the stream moves on one bank from the offer in L + 16 and in every third cycle
  // after a lost one. It stops following once no cycle has been lost for four cycles and the walk has run ahead.
  function automatic void watch_stream();
    bit lost = agu_valid && !agu_ready;
    if (!stream_on)
      return;
    if (lost)
      stream_lost.push_back(cycle);
    if (!stream_follow)
      return;
    case (follow_state)
      0: if (lost) begin
        follow_state = 1;
        follow_mark = cycle;
      end
      1: if (cycle == follow_mark + 13) begin
        stream_bank++;
        follow_state = 2;
        follow_mark = cycle;
      end
      default: if (lost)
        follow_mark = cycle;
      else if (cycle == follow_mark + 2)
        stream_bank++;
      else if (cycle > follow_mark + 4)
        follow_state = 0;
    endcase
  endfunction

  function automatic void drive_agu();
    tb_instr t;
    bit [6:0] rob;
    if (agu_current != null)
      return;
    if (stream_on && agu_queue.size() == 0) begin
      push(make(0, {stream_tag, 7'(stream_made), stream_bank}, 8'hff));
      stream_made++;
    end
    if (squash_wanted == 0 && !squash_busy && ready_to_offer())
      if (offer_limit == 0 || sequencer_estimate() < offer_limit) begin
        t = agu_queue[0];
        rob = next_tag;
        // tags follow program order without a gap, so the AGU waits while the next one is still in flight
        if (!tag_owner.exists(rob)) begin
          void'(agu_queue.pop_front());
          t.rob = rob;
          next_tag++;
          tag_owner[rob] = t;
          agu_current = t;
          agu_valid <= 1;
          agu_scatter <= t.scatter;
          agu_rob <= t.rob;
          agu_pc <= t.pc;
          agu_mask <= t.mask;
          agu_addr <= t.addr;
          agu_size <= t.size;
          return;
        end
      end
    agu_valid <= 0;
    agu_scatter <= 1'($urandom);
    agu_rob <= 7'($urandom);
    agu_pc <= 16'($urandom);
    agu_mask <= 8'($urandom);
    agu_addr <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    agu_size <= 16'($urandom);
  endfunction

  function automatic void drive_lsu();
    bit iss;
    bit rpl;
    if (!lsu_iss_ready)
      last_iss_low = cycle;
    iss = (iss_force >= 0) ? iss_force[0] : (($urandom % 100) < iss_ready_pct);
    rpl = (rpl_force >= 0) ? rpl_force[0] : (($urandom % 100) < rpl_ready_pct);
    lsu_iss_ready <= iss;
    lsu_rpl_ready <= rpl;

    // commits in program order, each scatter once its lanes are delivered
    if (commit_current == null) begin
      while (commit_queue.size() > 0) begin
        if (commit_queue[0].squashed < 0)
          break;
        void'(commit_queue.pop_front());
      end
      if (commit_queue.size() > 0) begin
        tb_instr head = commit_queue[0];
        if (head.delivered_at >= 0 && !head.commit_hold && cycle >= head.delivered_at + head.commit_delay) begin
          commit_current = head;
          lsu_cmt_valid <= 1;
          lsu_cmt_rob <= head.rob;
        end
      end
    end
    if (commit_current == null) begin
      lsu_cmt_valid <= 0;
      lsu_cmt_rob <= 7'($urandom);
    end

    if (!vio_busy && vio_queue_gather.size() > 0) begin
      vio_busy = 1;
      lsu_vio_valid <= 1;
      lsu_vio_gather_pc <= vio_queue_gather.pop_front();
      lsu_vio_scatter_pc <= vio_queue_scatter.pop_front();
    end else if (!vio_busy) begin
      lsu_vio_valid <= 0;
      lsu_vio_gather_pc <= 16'($urandom);
      lsu_vio_scatter_pc <= 16'($urandom);
    end

    // A squash names the youngest instructions, and the AGU is kept quiet until it is taken. With squash_offer the
    // range ends at the instruction waiting on the AGU port, which is counted in squash_wanted.
    if (squash_wanted > 0 && !squash_busy && (agu_current == null || squash_offer)) begin
      bit offered = squash_offer && agu_current != null;
      int youngest_allowed = live.size();
      int k = squash_wanted - offered;
      if (commit_current != null)
        foreach (live[i])
          if (live[i] == commit_current)
            youngest_allowed = live.size() - i - 1;
      if (k > youngest_allowed)
        k = youngest_allowed;
      if (k > 0 && !squash_range_clean(k))
        fail($sformatf("tags out of program order: an instruction older than rob %h holds a tag in the squash range",
                       live[live.size() - k].rob));
      if (k <= 0 && !offered)
        squash_wanted = 0;
      else begin
        squash_first = (k > 0) ? live[live.size() - k].rob : agu_current.rob;
        squash_last = offered ? agu_current.rob : live[live.size() - 1].rob;
        squash_busy = 1;
        lsu_sqh_valid <= 1;
        lsu_sqh_first <= squash_first;
        lsu_sqh_last <= squash_last;
      end
    end
    if (!squash_busy) begin
      lsu_sqh_valid <= 0;
      lsu_sqh_first <= 7'($urandom);
      lsu_sqh_last <= 7'($urandom);
    end
  endfunction

  function automatic bit squash_range_clean(int k);
    bit [6:0] first = live[live.size() - k].rob;
    bit [6:0] last = (squash_offer && agu_current != null) ? agu_current.rob : live[live.size() - 1].rob;
    for (int i = 0; i < live.size() - k; i++)
      if (in_range(live[i].rob, first, last))
        return 0;
    return 1;
  endfunction

  function automatic void remember_outputs();
    prev_iss_rob = lsu_iss_rob;
    prev_iss_scatter = lsu_iss_scatter;
    prev_iss_go = lsu_iss_go;
    prev_iss_hold = lsu_iss_hold;
    prev_iss_addr = lsu_iss_addr;
    prev_iss_size = lsu_iss_size;
    prev_rpl_rob = lsu_rpl_rob;
    prev_rpl_scatter = lsu_rpl_scatter;
    prev_rpl_go = lsu_rpl_go;
    prev_rpl_addr = lsu_rpl_addr;
    prev_rpl_size = lsu_rpl_size;
  endfunction

  int model_failures_seen = 0;

  always @(posedge clk) begin
    cycle++;
    if (checks_on) begin
      if (!rst_n) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          reset_entered();
        end
        check_reset_outputs();
        if (!keep_valids_in_reset) begin
          lsu_cmt_valid <= 0;
          lsu_sqh_valid <= 0;
        end
      end else begin
        if (core_in_reset) begin
          core_in_reset = 0;
          reset_release = cycle;
          release_checks();
        end else begin
          monitor_agu();
          monitor_issue();
          monitor_replay();
          monitor_lsu_inputs();
          cleanup_replay_owners();
          check_readies();
          model.tick(cycle);
          rpl_ready_run = lsu_rpl_ready ? rpl_ready_run + 1 : 0;
          if (!lsu_rpl_valid && rpl_ready_run >= 8 && cycle > last_sqh_accept + 8)
            model.replay_idle(cycle);
          if (model.failures != model_failures_seen) begin
            errors += model.failures - model_failures_seen;
            model_failures_seen = model.failures;
            if (errors >= 20) begin
              $display("BENCH FAIL too many errors");
              $finish;
            end
          end
        end
        watch_stream();
        drive_agu();
        drive_lsu();
      end
      remember_outputs();
    end
  end

  // a reset acts from the moment it falls
  always @(negedge rst_n) begin
    #0.001;
    if (checks_on && !rst_n)
      check_reset_outputs();
  end

  always @(posedge apb_clk)
    if (checks_on && !apb_rst_n && apb_pready)
      fail("apb_pready high in APB reset");

  always @(negedge apb_rst_n) begin
    #0.001;
    if (checks_on && !apb_rst_n && apb_pready)
      fail("apb_pready high in APB reset");
  end

  // APB master and monitor

  apb_op apb_queue[$];
  apb_op apb_current;
  int apb_state = 0;
  logic [31:0] prev_prdata = 0;
  longint core_fall_apb = -1000;
  longint core_rise_apb = -1000;
  bit apb_side_was_reset = 0;
  bit apb_on_clk = 0;

  always @(negedge rst_n)
    core_fall_apb = apb_cycle;

  always @(posedge rst_n)
    core_rise_apb = apb_cycle;

  function automatic bit [31:0] readable(bit [11:0] addr);
    case (addr[11:2])
      10'h000: return CTRL_WRITABLE;
      10'h001: return TUNE_WRITABLE;
      10'h002: return 32'h1;
      10'h003: return 32'h070f_3f01;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  function automatic void check_read(apb_op op);
    bit [31:0] vals[$];
    bit ok = 0;
    bit must;
    bit may;
    longint lo = op.setup_cycle;
    longint hi = op.done_cycle;
    case (op.addr[11:2])
      10'h000, 10'h001: begin
        if (op.addr[11:2] == 0)
          model.ctrl.current(vals);
        else
          model.tune.current(vals);
        foreach (vals[i])
          if (op.rdata == vals[i])
            ok = 1;
        if (!ok)
          fail($sformatf("read of %h gave %h, expected one of %p", op.addr, op.rdata, vals));
        else if (op.addr[11:2] == 0)
          model.ctrl.settle(op.rdata, CTRL_WRITABLE);
        else
          model.tune.settle(op.rdata, TUNE_WRITABLE);
      end
      10'h002: begin
        sweep_bounds(lo, hi, must, may);
        // FLUSH.busy reads 1 during the sweep after a core reset as well, as STATUS.sweep does
        if (op.rdata[31:1] != 0 || (op.rdata[0] && !may) || (!op.rdata[0] && must))
          fail($sformatf("FLUSH read %h (sweep must %b may %b)", op.rdata, must, may));
      end
      10'h003: begin
        int e_lo, e_hi, s_lo, s_hi, q_hi;
        int entries = op.rdata[13:8];
        int slots = op.rdata[19:16];
        int queue = op.rdata[26:24];
        sweep_bounds(lo, hi, must, may);
        model.status_range(lo - 2, hi, e_lo, e_hi, s_lo, s_hi, q_hi);
        if ((op.rdata & ~32'h070f_3f01) != 0 || (op.rdata[0] && !may) || (!op.rdata[0] && must) ||
            entries < e_lo || entries > e_hi || slots < s_lo || slots > s_hi || queue > q_hi)
          fail($sformatf("STATUS read %h: sweep must %b may %b, entries %0d..%0d, slots %0d..%0d, queue 0..%0d", op.rdata,
                         must, may, e_lo, e_hi, s_lo, s_hi, q_hi));
      end
      default: begin
        bit [31:0] c_lo;
        bit [31:0] c_hi;
        int which = op.addr[11:2] - 4;
        model.counter[which].range(lo, hi, c_lo, c_hi);
        if (!model.counter[which].check(op.rdata, lo, hi))
          fail($sformatf("COUNT%0d read %0d, expected %0d..%0d", which, op.rdata, c_lo, c_hi));
      end
    endcase
  endfunction

  function automatic void apb_finished(apb_op op);
    bit known = op.addr[11:2] <= 10'h00b;
    bit core_down;
    bit core_unsure;
    op.done = 1;
    op.rdata = apb_prdata;
    op.error = apb_pslverr;
    op.done_cycle = cycle;
    op.done_apb = apb_cycle;
    // the core reset as the APB side sees it
    core_unsure = (core_fall_apb >= op.setup_apb - 3 && core_fall_apb <= op.done_apb) ||
                  (core_rise_apb >= op.setup_apb - 8 && core_rise_apb <= op.done_apb);
    core_down = !core_unsure && !rst_n && core_fall_apb < op.setup_apb - 3;
    if (!op.write && op.error && op.rdata != 0)
      fail($sformatf("read of %h completed with an error and data %h", op.addr, op.rdata));
    if (core_down) begin
      if (!op.error || op.waits != 0)
        fail($sformatf("access to %h during core reset: error %b after %0d wait states, expected an error at once",
                       op.addr, op.error, op.waits));
      if (op.write)
        model.end_write(op.addr, op.history, op.wdata, op.setup_cycle, cycle, 0);
      return;
    end
    if (core_unsure && op.error) begin
      if (op.write)
        model.end_write(op.addr, op.history, op.wdata, op.setup_cycle, cycle, 0);
      return;
    end
    if (op.error != !known)
      fail($sformatf("access to %h completed with pslverr %b", op.addr, op.error));
    if (op.write) begin
      model.end_write(op.addr, op.history, op.wdata, op.setup_cycle, cycle + REGISTER_DELAY,
                      !op.error && !(core_fall_apb >= op.setup_apb - 3 && core_fall_apb <= op.done_apb));
      if (!op.error && op.addr[11:2] == 10'h002 && op.wdata[0])
        add_sweep(cycle + 2, op.setup_cycle + 126, op.setup_cycle, cycle + REGISTER_DELAY + 170);
      return;
    end
    if (!known) begin
      if (op.rdata != 0 && !op.error)
        fail($sformatf("read of unused address %h gave %h", op.addr, op.rdata));
      if (op.error && op.rdata != 0)
        fail($sformatf("read of unused address %h gave %h with the error", op.addr, op.rdata));
      return;
    end
    if (op.check)
      check_read(op);
  endfunction

  function automatic void apb_start(apb_op op);
    apb_current = op;
    op.setup_cycle = cycle;
    op.setup_apb = apb_cycle + 1;
    if (op.write)
      op.history = model.begin_write(op.addr, op.wdata, cycle);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= op.write;
    apb_paddr <= op.addr;
    apb_pwdata <= op.write ? op.wdata : 32'($urandom);
    apb_state = 1;
  endfunction

  // start the next access right at a reset release, so its setup phase is the first cycle after it
  function automatic void apb_start_now();
    if (apb_current == null && apb_queue.size() > 0) begin
      apb_op op = apb_queue.pop_front();
      apb_current = op;
      op.setup_cycle = cycle;
      op.setup_apb = apb_cycle + 1;
      if (op.write)
        op.history = model.begin_write(op.addr, op.wdata, cycle);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = op.write;
      apb_paddr = op.addr;
      apb_pwdata = op.wdata;
      apb_state = 1;
    end
  endfunction

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      if (apb_current != null) begin
        apb_current.abandoned = 1;
        apb_current.done = 1;
        if (apb_current.write && apb_current.history < 0)
          model.write_register(apb_current.addr, apb_current.wdata, apb_current.setup_cycle, cycle + 400, 1);
        apb_current = null;
      end
      apb_psel <= 0;
      apb_penable <= 0;
      apb_state = 0;
      apb_side_was_reset = 1;
    end else begin
      apb_cycle++;
      if (checks_on && !apb_on_clk) begin
        if (apb_side_was_reset) begin
          apb_side_was_reset = 0;
          prev_prdata = 0;
        end
        if (apb_pready && !(apb_psel && apb_penable))
          fail("apb_pready high outside an access phase");
        if (apb_pslverr && !apb_pready)
          fail("apb_pslverr high without apb_pready");
        if (apb_prdata !== prev_prdata && !(apb_psel && apb_penable && apb_pready && !apb_pwrite))
          fail($sformatf("apb_prdata changed from %h to %h outside a read completion", prev_prdata, apb_prdata));
        prev_prdata = apb_prdata;
      end
      case (apb_state)
        1: begin
          apb_penable <= 1;
          apb_state = 2;
          apb_current.waits = 0;
        end
        2: begin
          if (apb_pready) begin
            apb_finished(apb_current);
            apb_current = null;
            apb_psel <= 0;
            apb_penable <= 0;
            apb_state = 0;
          end else begin
            apb_current.waits++;
            if (apb_current.waits > 64) begin
              fail($sformatf("APB access to %h not complete after 64 wait states", apb_current.addr));
              apb_current.done = 1;
              apb_current = null;
              apb_psel <= 0;
              apb_penable <= 0;
              apb_state = 0;
            end
          end
        end
        default: ;
      endcase
      if (apb_state == 0 && apb_current == null && apb_queue.size() > 0)
        apb_start(apb_queue.pop_front());
    end
  end

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] data, output apb_op op);
    op = new();
    op.write = write;
    op.addr = addr;
    op.wdata = data;
    op.check = 1;
    apb_queue.push_back(op);
    while (!op.done)
      @(posedge apb_clk);
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    apb_op op;
    apb_access(1, addr, data, op);
    if (op.error && addr[11:2] <= 10'h00b)
      fail($sformatf("write of %h to %h failed", data, addr));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data);
    apb_op op;
    apb_access(0, addr, 0, op);
    data = op.rdata;
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] want);
    apb_op op;
    apb_access(0, addr, 0, op);
    if (op.rdata !== want || op.error)
      fail($sformatf("read of %h gave %h (error %b), expected %h", addr, op.rdata, op.error, want));
  endtask

  // one access driven on clk, for test mode, where clk also clocks the APB registers
  task automatic apb_clk_access(bit write, bit [11:0] addr, bit [31:0] data, bit [31:0] want);
    int waits = 0;
    @(negedge clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge clk);
    apb_penable = 1;
    @(negedge clk);
    while (!apb_pready && waits < 64) begin
      waits++;
      @(negedge clk);
    end
    if (!apb_pready)
      fail($sformatf("APB access to %h on clk in test mode not complete after 64 wait states", addr));
    else if (apb_pslverr || (!write && apb_prdata !== want))
      fail($sformatf("APB %s of %h on clk in test mode gave %h (error %b), expected %h", write ? "write" : "read", addr,
                     apb_prdata, apb_pslverr, want));
    @(negedge clk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_check(bit [11:0] addr);
    apb_op op;
    apb_access(0, addr, 0, op);
  endtask

  task automatic check_counters();
    for (int i = 0; i < 8; i++)
      apb_check(COUNT0 + 12'(4 * i));
  endtask

  // waiting

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_presented(tb_instr t);
    longint start = cycle;
    while (t.presented < 0 && t.squashed < 0) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("rob %h never presented", t.rob));
        return;
      end
    end
  endtask

  task automatic wait_accepted(tb_instr t);
    longint start = cycle;
    while (t.accepted < 0) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("instruction never accepted");
        return;
      end
    end
  endtask

  task automatic wait_delivered(tb_instr t);
    longint start = cycle;
    while (t.delivered_at < 0 && t.squashed < 0) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("rob %h not delivered", t.rob));
        return;
      end
    end
  endtask

  // only scatters kept uncommitted on purpose may stay behind
  function automatic bit bench_idle();
    foreach (live[i])
      if (!(live[i].scatter && live[i].commit_hold && live[i].delivered_at >= 0))
        return 0;
    return agu_queue.size() == 0 && agu_current == null && vio_queue_gather.size() == 0 &&
           !vio_busy && squash_wanted == 0 && !squash_busy && commit_current == null && !iss_presenting &&
           !rpl_presenting && model.settled();
  endfunction

  task automatic drain(bit release_holds = 0);
    longint start = cycle;
    while (!bench_idle()) begin
      @(posedge clk);
      if (release_holds)
        foreach (live[i])
          live[i].commit_hold = 0;
      if (cycle - start > 30000) begin
        fail($sformatf("traffic did not drain: %0d instructions in flight, oldest rob %h", live.size(),
                       live.size() > 0 ? live[0].rob : 7'h0));
        return;
      end
    end
    cycles(8);
  endtask

  task automatic wait_agu_ready();
    longint start = cycle;
    while (!(rst_n && agu_ready)) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail("agu_ready never rose");
        return;
      end
    end
  endtask

  // resets at their minimum lengths

  int clk_edges_low = 0;
  int apb_edges_low = 0;
  int apb_edges_apb_low = 0;

  always @(posedge clk)
    if (!rst_n)
      clk_edges_low++;

  always @(posedge apb_clk) begin
    if (!rst_n)
      apb_edges_low++;
    if (!apb_rst_n)
      apb_edges_apb_low++;
  end

  task automatic core_reset_low();
    clk_edges_low = 0;
    apb_edges_low = 0;
    rst_n = 0;
  endtask

  task automatic core_reset_high(bit apb_access_at_release);
    while (clk_edges_low < 32 || apb_edges_low < 4)
      @(posedge clk or posedge apb_clk);
    #($urandom_range(50, 550) / 1000.0);
    rst_n = 1;
    if (apb_access_at_release)
      apb_start_now();
  endtask

  task automatic apb_reset_low();
    apb_edges_apb_low = 0;
    apb_rst_n = 0;
  endtask

  task automatic apb_reset_high(bit apb_access_at_release);
    while (apb_edges_apb_low < 4)
      @(posedge apb_clk);
    #($urandom_range(100, 4000) / 1000.0);
    apb_rst_n = 1;
    if (apb_access_at_release)
      apb_start_now();
  endtask

  task automatic start();
    #(0.3);
    core_reset_low();
    apb_reset_low();
    #(0.01);
    checks_on = 1;
    fork
      core_reset_high(0);
      apb_reset_high(0);
    join
    wait_agu_ready();
    cycles(4);
  endtask

  // random traffic

  bit [15:0] gather_pcs[$];
  bit [15:0] scatter_pcs[$];
  int scatter_pct = 50;
  int conflict_pct = 15;
  int full_mask_pct = 30;
  int commit_max = 30;
  bit traffic_on = 0;

  function automatic void make_pools();
    gather_pcs.delete();
    scatter_pcs.delete();
    // gathers and scatters keep to different sets
    for (int i = 0; i < 12; i++)
      gather_pcs.push_back({6'($urandom % 3), 7'($urandom % 128), 3'(i % 8)} & 16'hfdff);
    for (int i = 0; i < 6; i++)
      scatter_pcs.push_back({6'($urandom % 3), 7'($urandom % 128), 3'(i % 8)} | 16'h0200);
  endfunction

  function automatic tb_instr random_instr();
    bit scatter = ($urandom % 100) < scatter_pct;
    bit [7:0] mask = (($urandom % 100) < full_mask_pct) ? 8'hff : (($urandom % 20) == 0) ? 8'h00 : 8'($urandom);
    tb_instr t = make(scatter, scatter ? scatter_pcs[$urandom % scatter_pcs.size()] :
                                gather_pcs[$urandom % gather_pcs.size()], mask);
    for (int l = 0; l < 8; l++)
      if (recent.size() > 0 && ($urandom % 100) < conflict_pct)
        set_lane(t, l, recent[$urandom % recent.size()], $urandom % 4);
    if (($urandom % 8) == 0)
      set_lane(t, 7, granule_of(t, 0), $urandom % 4);
    if (scatter)
      for (int l = 0; l < 8; l++)
        if (mask[l]) begin
          recent.push_back(granule_of(t, l));
          if (recent.size() > 48)
            void'(recent.pop_front());
        end
    t.commit_delay = $urandom % (commit_max + 1);
    if (($urandom % 4) == 0)
      t.not_before = cycle + $urandom % 6;
    return t;
  endfunction

  task automatic random_traffic(int count, int squash_every, int violation_every);
    for (int i = 0; i < count && traffic_on; i++) begin
      while (agu_queue.size() > 3)
        @(posedge clk);
      push(random_instr());
      if (squash_every > 0 && ($urandom % squash_every) == 0 && squash_wanted == 0)
        squash_wanted = 1 + $urandom % 6;
      if (violation_every > 0 && ($urandom % violation_every) == 0 && vio_queue_gather.size() < 2) begin
        vio_queue_gather.push_back(gather_pcs[$urandom % gather_pcs.size()]);
        vio_queue_scatter.push_back(scatter_pcs[$urandom % scatter_pcs.size()]);
      end
    end
  endtask

  task automatic ready_phases(int length);
    for (int i = 0; i < length / 64 && traffic_on; i++) begin
      case ($urandom % 4)
        0: begin
          iss_ready_pct = 100;
          rpl_ready_pct = 100;
        end
        1: begin
          iss_ready_pct = 40 + $urandom % 50;
          rpl_ready_pct = 100;
        end
        2: begin
          iss_ready_pct = 100;
          rpl_ready_pct = 20 + $urandom % 60;
        end
        default: begin
          iss_ready_pct = 30 + $urandom % 60;
          rpl_ready_pct = 30 + $urandom % 60;
        end
      endcase
      cycles(64);
    end
    iss_ready_pct = 100;
    rpl_ready_pct = 100;
  endtask

  // directed pieces shared by the tests

  // a scatter that stays uncommitted until released, and a gather whose lane 2 conflicts with its lane 5
  task automatic probe(bit [15:0] gather_pc, bit [7:0] want, input bit [15:0] scatter_pc = 16'hffff);
    tb_instr s = make(1, scatter_pc, 8'hff);
    tb_instr g = make(0, gather_pc, 8'hff);
    s.commit_hold = 1;
    set_lane(g, 2, granule_of(s, 5), 0);
    expect_hold(g, want);
    push(s);
    push(g);
    wait_presented(g);
    s.commit_hold = 0;
    drain();
  endtask

  task automatic report(bit [15:0] gather_pc, bit [15:0] scatter_pc);
    vio_queue_gather.push_back(gather_pc);
    vio_queue_scatter.push_back(scatter_pc);
    while (vio_queue_gather.size() > 0 || vio_busy)
      @(posedge clk);
  endtask

  // tests

  task automatic test_workload();
    tb_instr history[$];
    apb_write(CTRL, 32'h37);
    cycles(8);
    for (int i = 0; i < 1900; i++) begin
      tb_instr t = make(1, {6'd5, 10'(i)}, 8'hff);
      if (i >= 3)
        set_lane(t, 0, granule_of(history[i - 3], 1), $urandom % 4);
      t.commit_delay = 8;
      t.strict = 1;
      history.push_back(t);
      push(t);
    end
    wait_accepted(history[1899]);
    drain();
    check_counters();
    if (accept_at_1792 < 0 || replay_at_1024 < 0)
      fail("workload too short for its measurement windows");
    else begin
      real checks = 8.0 * real'(1792 - 256 + 1) / real'(accept_at_1792 - accept_at_256 + 1);
      real replays = real'(1024 - 256 + 1) / real'(replay_at_1024 - replay_at_256 + 1);
      $display("FIGURE element_checks_per_cycle %0.3f", checks);
      $display("FIGURE replays_per_cycle %0.3f", replays);
      $display("FIGURE cycles %0d", cycle);
      if (replay_at_1024 > last_accept)
        fail("replay window reaches past the last acceptance");
      if (checks < 8.0 || replays < 1.0)
        fail($sformatf("sustained workload below its bound: %0.3f checks and %0.3f replays per cycle", checks, replays));
    end
  endtask

  task automatic test_latency();
    apb_write(TUNE, 32'h0000_0004);
    apb_write(CTRL, 32'h37);
    cycles(8);
    make_pools();
    scatter_pct = 50;
    conflict_pct = 20;
    commit_max = 20;
    offer_limit = 20;
    strict_all = 1;
    traffic_on = 1;
    random_traffic(700, 0, 0);
    drain();
    strict_all = 0;
    idle_bank_reports();
    decay_after_reset();
    $display("FIGURE verdict_latency_cycles %0d", max_latency);
    if (max_latency > 6)
      fail($sformatf("verdict latency %0d cycles", max_latency));
    busy_bank_report();
    busy_bank_training();
    decay_on_time();
    late_walk_report();
    late_walk_other_banks();
    decay_stopped_while_late();
    walk_on_busy_banks();
    decay_stopped_behind();
    report_beside_visit();
    report_on_visited_set();
    report_cost_on_walk();
    report_on_due_set();
    decay_restart_wait();
  endtask

  // with S1 empty no lookup holds a bank, so a training or decay read costs an instruction nothing
  function automatic void expect_uncontended(tb_instr t, string situation);
    string rule = "a training or decay read waits only on a lookup of its own bank, and S1 was empty";
    if (t.presented - t.accepted != 5)
      fail($sformatf("rob %h pc %h %s: presented %0d cycles after acceptance, expected 5, because %s", t.rob, t.pc,
                     situation, t.presented - t.accepted, rule));
  endfunction

  // a gather on bank b, an idle spell, a report with both PCs on bank b, then a gather on another bank
  task automatic idle_bank_reports();
    for (int offset = 3; offset <= 24; offset++) begin
      bit [2:0] bank = 3'(offset);
      tb_instr g = make(0, {6'd1, 7'(offset), bank}, 8'hff);
      push(g);
      wait_presented(g);
      cycles(10);
      report({6'd2, 7'(offset), bank}, {6'd3, 7'(offset + 64), bank});
      g = make(0, {6'd4, 7'(offset), bank + 3'd3}, 8'hff);
      g.not_before = last_vio_accept + offset - 1;
      push(g);
      wait_presented(g);
      expect_uncontended(g, $sformatf("accepted %0d cycles after a report with both PCs on bank %0d",
                                      g.accepted - last_vio_accept, bank));
      drain();
    end
  endtask

  // verdict latency of a stream with both LSU channels ready
  function automatic void expect_within_latency(tb_instr stream[$], string situation);
    string rule = "with both LSU channels ready and a sequencer entry free the verdict latency is at most 6 cycles";
    foreach (stream[i])
      if (stream[i].presented - stream[i].accepted > 6)
        fail($sformatf("rob %h %s: presented %0d cycles after acceptance, expected at most 6, because %s",
                       stream[i].rob, situation, stream[i].presented - stream[i].accepted, rule));
  endfunction

  // Back-to-back gathers on bank 5 keep S1 on that bank, so each of the two reads of a report on bank 5 waits 16
  // cycles and then holds S1 for one cycle. The stream loses exactly those two cycles, one at a time, and every
  // instruction is still presented within six cycles.
  task automatic busy_bank_report();
    tb_instr stream[$];
    int stolen = 0;
    apb_write(TUNE, 32'h0000_0004);
    cycles(8);
    for (int i = 0; i < 64; i++) begin
      tb_instr g = make(0, {6'd5, 7'(i), 3'd5}, 8'hff);
      stream.push_back(g);
      push(g);
    end
    wait_accepted(stream[8]);
    report({6'd6, 7'd1, 3'd5}, {6'd7, 7'd2, 3'd5});
    wait_presented(stream[63]);
    for (int i = 1; i < 64; i++) begin
      int gap = stream[i].accepted - stream[i - 1].accepted - 1;
      string rule = "a read that has waited holds S1 for one cycle, within the 6-cycle verdict latency";
      if (gap > 1)
        fail($sformatf("rob %h on a busy bank accepted %0d cycles after the one before, expected at most 2, because %s",
                       stream[i].rob, gap + 1, rule));
      if (gap > 0 && stream[i - 1].accepted < last_vio_accept + 16)
        fail($sformatf("AGU cycle lost %0d cycles after a report on a bank busy with lookups, expected 17 or more %s",
                       stream[i - 1].accepted + 1 - last_vio_accept,
                       "because a training read takes a lookup cycle only after waiting 16 cycles"));
      stolen += gap;
    end
    if (stolen != 2)
      fail($sformatf("a report with two reads on a bank busy with lookups took %0d cycles from the AGU port, %s",
                     stolen, "expected 2, one for each read after 16 cycles of waiting"));
    expect_within_latency(stream, "in gathers on the bank of a report");
    drain();
  endtask

  // A report with both PCs on bank 3 while gathers keep S1 on bank 3. Lane 2 of each probe gather of the reported
  // gather PC reuses a granule of a scatter that is kept uncommitted, so it goes until the report takes effect and
  // is held per element from then on.
  task automatic busy_bank_training();
    bit [15:0] gather_pc = {6'd6, 7'd1, 3'd3};
    tb_instr stream[$];
    tb_instr s = make(1, {6'd8, 7'd3, 3'd3}, 8'hff);
    int stolen = 0;
    int late = 0;
    apb_write(TUNE, 32'h0000_0004);
    apb_write(CTRL, 32'h07);
    offer_limit = 0;
    cycles(8);

    // probes in every other cycle, 20 to 50 instructions into the stream
    s.commit_hold = 1;
    push(s);
    for (int i = 0; i < 64; i++) begin
      tb_instr g;
      if (i >= 20 && i <= 50 && i % 2 == 0) begin
        g = make(0, gather_pc, 8'hff);
        set_lane(g, 2, granule_of(s, 5), 0);
      end else
        g = make(0, {6'd5, 7'(i), 3'd3}, 8'hff);
      stream.push_back(g);
      push(g);
    end
    wait_accepted(stream[0]);
    report(gather_pc, {6'd7, 7'd2, 3'd3});
    wait_presented(stream[63]);

    for (int i = 1; i < 64; i++)
      stolen += stream[i].accepted - stream[i - 1].accepted - 1;
    if (stolen > 2)
      fail($sformatf("a report on a bank busy with lookups took %0d cycles from the AGU port, %s", stolen,
                     "expected at most 2 because a violation report costs at most two cycles"));
    expect_within_latency(stream, "in gathers on the bank of a report");
    foreach (stream[i])
      if (stream[i].pc == gather_pc && stream[i].accepted >= last_vio_accept + 24) begin
        late++;
        if (stream[i].hold != 8'h04)
          fail($sformatf("rob %h pc %h accepted %0d cycles after a report on its busy bank: hold %b, expected %b, %s",
                         stream[i].rob, gather_pc, stream[i].accepted - last_vio_accept, stream[i].hold, 8'h04,
                         "because a report accepted with the training queue empty takes effect within 24 cycles"));
      end
    if (late < 8)
      fail($sformatf("only %0d probe gathers accepted 24 or more cycles after the report", late));

    s.commit_hold = 0;
    drain();
    apb_write(CTRL, 32'h37);
    offer_limit = 20;
  endtask

  typedef longint cycle_list[$];

  // cycles in which a back-to-back stream was not accepted
  function automatic cycle_list lost_cycles(tb_instr stream[$]);
    cycle_list lost;
    for (int i = 1; i < stream.size(); i++)
      for (longint c = stream[i - 1].accepted + 1; c < stream[i].accepted; c++)
        lost.push_back(c);
    return lost;
  endfunction

  function automatic bit listed(cycle_list list, longint c);
    foreach (list[i])
      if (list[i] == c)
        return 1;
    return 0;
  endfunction

  // last cycle at or before c in which a visit fell due, counted from the core reset's release
  function automatic longint visit_due(longint c, int n);
    return c - (c - reset_release) % (longint'(1) << n);
  endfunction

  function automatic void bank_stream(ref tb_instr stream[$], input bit [5:0] tag, input bit [2:0] bank,
                                      input int count);
    for (int i = 0; i < count; i++) begin
      tb_instr g = make(0, {tag, 7'(i), bank}, 8'hff);
      stream.push_back(g);
      push(g);
    end
  endfunction

  // first cycle lost to a stream after its eighth instruction, seen as it happens
  task automatic wait_lost(tb_instr stream[$], output longint lost);
    lost = -1;
    for (int i = 8; i < stream.size() && lost < 0; i++) begin
      while (stream[i].accepted < 0)
        @(posedge clk);
      if (stream[i].accepted > stream[i - 1].accepted + 1)
        lost = stream[i - 1].accepted + 1;
    end
  endtask

  // Gathers keep S1 on bank 6 for ten visits of the walk at N = 5, which stays on time. The visit to a set on bank 6
  // finds its bank busy and is not late, so it waits 16 cycles before it holds S1.
  task automatic decay_on_time();
    string rule = "a decay visit that is not late takes a lookup cycle only after waiting 16 cycles";
    tb_instr stream[$];
    cycle_list lost;
    apb_write(TUNE, 32'h0000_0504);
    cycles(40);
    bank_stream(stream, 6'd9, 3'd6, 320);
    wait_presented(stream[319]);
    lost = lost_cycles(stream);
    foreach (lost[i]) begin
      longint due = visit_due(lost[i], 5);
      if (lost[i] - due < 17)
        fail($sformatf("AGU cycle lost %0d cycles after a decay visit fell due with the walk on time, %s %s",
                       lost[i] - due, "expected 17 or more because", rule));
    end
    if (lost.size() == 0)
      fail("no decay visit took a lookup cycle in 320 gathers on one bank");
    expect_within_latency(stream, "in gathers on the bank of a decay visit");
    drain();
  endtask

  // At N = 1 gathers on bank 1 lose a cycle to a late visit once in every eight visits. Right after such a cycle a
  // report with both PCs on bank 1 waits for its bank. Its own reads take their cycles only after 16 cycles of
  // waiting, and before that only the one set on bank 1 that falls due can take a cycle, at once when the walk is
  // late. The same stream then runs without the report a whole number of walks later, 2,048 cycles each, so that
  // the walk meets it at the same sets. In the 100 cycles from the report the stream may lose at most two cycles
  // more than that control. The port closes only while nine visits are due, and a report's lookup cycles are
  // single cycles, so two or more lost cycles in a row are allowed only where the control has as long a run.
  task automatic late_walk_report();
    string rule = {"a report's reads take a lookup cycle only after 16 cycles of waiting, and a visit at once only ",
                   "while two or more are due, and one set on bank 1 falls due in 16 cycles"};
    string cost = "a report costs the AGU port at most two single cycles more than the same traffic without it";
    tb_instr stream[$];
    tb_instr control[$];
    cycle_list lost;
    cycle_list without;
    longint visit;
    longint start;
    longint at;
    int early = 0;
    int count[2] = '{0, 0};
    int longest[2] = '{0, 0};
    apb_write(TUNE, 32'h0000_0104);
    cycles(8);
    start = cycle + 2;
    bank_stream(stream, 6'd10, 3'd1, 144);
    stream[0].not_before = start;
    wait_lost(stream, visit);
    report({6'd11, 7'd1, 3'd1}, {6'd12, 7'd2, 3'd1});
    at = last_vio_accept - start;
    wait_presented(stream[143]);
    if (visit < 0)
      fail("no decay visit took a lookup cycle in 144 gathers on one bank");
    lost = lost_cycles(stream);
    foreach (lost[i]) begin
      bit single = (i == 0 || lost[i - 1] != lost[i] - 1) && (i == lost.size() - 1 || lost[i + 1] != lost[i] + 1);
      if (single && lost[i] > visit && lost[i] <= last_vio_accept + 16)
        early++;
    end
    if (early > 1)
      fail($sformatf("%0d single AGU cycles lost in the 16 cycles after a report on a busy bank with the walk %s %s",
                     early, "late, expected at most 1 because", rule));
    expect_within_latency(stream, "in gathers on the bank of a report");
    drain();

    // control
    while (start < cycle + 8)
      start += 2048;
    bank_stream(control, 6'd10, 3'd1, 144);
    control[0].not_before = start;
    wait_presented(control[143]);
    without = lost_cycles(control);
    expect_within_latency(control, "in gathers on bank 1 at N = 1");
    drain();

    for (int k = 0; k < 2; k++) begin
      cycle_list list = (k == 0) ? lost : without;
      longint first = (k == 0) ? last_vio_accept : start + at;
      int run = 0;
      foreach (list[i])
        if (list[i] >= first && list[i] < first + 100) begin
          count[k]++;
          run = (i > 0 && list[i - 1] == list[i] - 1 && list[i - 1] >= first) ? run + 1 : 1;
          if (run > longest[k])
            longest[k] = run;
        end
    end
    $display("report at N = 1 after a late visit on bank 1: %0d AGU cycles lost in the 100 from it %s %0d, %0d %s %0d",
             count[0], "with a longest run of", longest[0], count[1], "without it with", longest[1]);
    if (count[0] > count[1] + 2)
      fail($sformatf("%0d AGU cycles lost in the 100 after a report at N = 1 on a busy bank, against %0d %s, %s %s",
                     count[0], count[1], "in the same stream without it", "expected at most 2 more because", cost));
    if (longest[0] > 1 && longest[0] > longest[1])
      fail($sformatf("agu_ready low for %0d cycles in a row after a report at N = 1, %0d %s, %s %s", longest[0],
                     longest[1], "in the same stream without it", "expected no longer run because", cost));
    if (longest[0] > 32)
      fail($sformatf("agu_ready low for %0d cycles in a row after a report at N = 1, expected it to rise within 32 %s",
                     longest[0], "because a visit can be late by up to 32 cycles"));
  endtask

  // At N = 3 a report on bank 4 right after a visit to a set on bank 4 leaves the walk late. The visits it makes up
  // are to the sets that follow, on other banks, and the next set on bank 4 falls due 64 cycles after the last.
  task automatic late_walk_other_banks();
    string rule = "a decay visit whose bank is free takes no lookup cycle";
    tb_instr stream[$];
    cycle_list lost;
    longint visit;
    int stolen = 0;
    apb_write(TUNE, 32'h0000_0304);
    cycles(8);
    bank_stream(stream, 6'd13, 3'd4, 200);
    wait_lost(stream, visit);
    report({6'd14, 7'd1, 3'd4}, {6'd15, 7'd2, 3'd4});
    wait_presented(stream[199]);
    lost = lost_cycles(stream);
    foreach (lost[i])
      if (lost[i] > visit && lost[i] <= visit + 48)
        stolen++;
    if (visit < 0)
      fail("no decay visit took a lookup cycle in 200 gathers on one bank");
    else if (stolen != 2)
      fail($sformatf("%s took %0d cycles from the AGU port in the 48 cycles after a visit on that bank, %s %s",
                     "a report on a busy bank and the late visits after it", stolen,
                     "expected 2 for the report's reads because", rule));
    expect_within_latency(stream, "in gathers on the bank of a report");
    drain();
  endtask

  // Reports on idle banks come back to back at N = 3, and TUNE.decay is set to 0 before they end. With the walk
  // stopped nothing is due, so gathers on any bank lose no cycle. Then gathers on bank 2 at N = 4 lose a cycle to
  // each visit of a set on bank 2, which waits 16 cycles for its bank. The write that stops the walk starts 25 cycles
  // before the next such cycle, so that it lands within that wait. At least 48 cycles later, away from a 512-cycle
  // boundary, TUNE.decay is set to 9, so no new visit falls due. The visit that was due must then take its cycle,
  // which it would not do for another 4,096 cycles if it had been dropped.
  task automatic decay_stopped_while_late();
    string rule = "with TUNE.decay at 0 no visit is due and no report waits";
    bit flooding = 1;
    apb_op stop;
    apb_op restart;
    longint visit;
    int ahead = 0;
    int stopped = 0;
    int resumed = 0;
    apb_write(TUNE, 32'h0000_0304);
    cycles(8);
    fork
      for (int i = 0; flooding; i++) begin
        if (vio_queue_gather.size() < 2) begin
          vio_queue_gather.push_back({6'd16, 7'(i), 3'(i)});
          vio_queue_scatter.push_back({6'd17, 7'(i + 64), 3'(i + 3)});
        end
        @(posedge clk);
      end
      begin
        cycles(40);
        apb_write(TUNE, 32'h0000_0004);
        cycles(8);
        flooding = 0;
      end
    join
    while (vio_queue_gather.size() > 0 || vio_busy)
      @(posedge clk);
    drain();

    // one stream on each bank
    for (int b = 0; b < 8; b++) begin
      tb_instr stream[$];
      cycle_list lost;
      bank_stream(stream, 6'd18, 3'(b), 16);
      wait_presented(stream[15]);
      lost = lost_cycles(stream);
      if (lost.size() != 0)
        fail($sformatf("gathers on bank %0d lost %0d AGU cycles with decay stopped, expected none because %s", b,
                       lost.size(), rule));
      drain();
    end

    // a visit due as the walk stops
    apb_write(TUNE, 32'h0000_0404);
    cycles(40);
    stream_tag = 6'd19;
    stream_bank = 3'd2;
    stream_lost.delete();
    stream_on = 1;
    while (stream_lost.size() == 0)
      @(posedge clk);
    visit = stream_lost[0] + 128;
    while (cycle < visit - 25)
      @(posedge clk);
    apb_access(1, TUNE, 32'h0000_0004, stop);
    cycles(48);
    while ((cycle - reset_release) % 512 >= 512 - 96)
      @(posedge clk);
    apb_access(1, TUNE, 32'h0000_0904, restart);
    cycles(24);
    stream_on = 0;
    foreach (stream_lost[i])
      if (stream_lost[i] > visit - 64 && stream_lost[i] <= stop.done_cycle)
        ahead++;
      else if (stream_lost[i] > stop.done_cycle && stream_lost[i] <= restart.setup_cycle)
        stopped++;
      else if (stream_lost[i] > restart.setup_cycle && stream_lost[i] <= restart.done_cycle + 24)
        resumed++;
    if (ahead > 0)
      fail("the visit of a set on bank 2 took its cycle before TUNE.decay was set to 0, so none was due at the stop");
    else if (stopped > 0)
      fail($sformatf("gathers on bank 2 lost %0d AGU cycles with decay stopped, expected none because %s", stopped,
                     rule));
    else if (resumed == 0)
      fail($sformatf("no AGU cycle lost to gathers on bank 2 in the 24 cycles after TUNE.decay was set from 0 to 9, %s",
                     "expected one because visits that are due when the walk stops are made once it starts again"));
    drain();
  endtask

  // After a core reset, sets 40, 240 and 340 are trained with the walk stopped, and TUNE.decay is set to 1. Set 40's
  // visit is found with no other traffic. Then the stream follows the walk, so that the visits find their banks
  // busy, take lookup cycles at most every three cycles and fall behind until nine are due and the AGU port closes,
  // about every 100 cycles. Probe pairs of sets 240 and 340 must be held 40 cycles before their due times, counted
  // from set 40's visit, and go 32 cycles after them.
  task automatic walk_on_busy_banks();
    bit [15:0] entry[3] = '{16'h2c28, 16'h2cf0, 16'h2d54};
    string rule = "a visit can be late by up to 32 cycles when training or lookups hold the banks";
    apb_op op = new();
    tb_instr probes[$];
    tb_instr early[3];
    tb_instr late[3];
    longint visit;
    longint due;
    int closures = 0;
    @(negedge clk);
    core_reset_low();
    core_reset_high(0);
    wait_agu_ready();
    apb_write(TUNE, 32'h0000_0007);
    foreach (entry[i])
      report(entry[i], entry[i] ^ 16'h1e00);
    op.write = 1;
    op.addr = TUNE;
    op.wdata = 32'h0000_0107;
    op.check = 1;
    apb_queue.push_back(op);
    while (!op.done)
      @(posedge clk);
    probe_run(entry[0], op.setup_cycle + 2 * 40, op.done_cycle + 2 * 41 + 40, 2, 1, visit, probes);
    if (visit < 0 || visit == probes[0].accepted) begin
      fail($sformatf("decay visit of set 40 at N = 1 not found between cycles %0d and %0d", op.setup_cycle + 2 * 40,
                     op.done_cycle + 2 * 41 + 40));
      return;
    end

    stream_tag = 6'd25;
    stream_taken.delete();
    stream_lost.delete();
    stream_follow = 1;
    follow_state = 0;
    stream_on = 1;
    for (int k = 1; k < 3; k++) begin
      due = visit + 2 * (entry[k][9:0] - 40);
      while (cycle + 1 < due - 40)
        @(posedge clk);
      early[k] = probe_pair(entry[k], due - 40);
      while (cycle + 1 < due + 32)
        @(posedge clk);
      late[k] = probe_pair(entry[k], due + 32);
    end
    wait_presented(late[2]);
    stream_on = 0;
    stream_follow = 0;
    drain();

    for (int k = 1; k < 3; k++) begin
      due = visit + 2 * (entry[k][9:0] - 40);
      if (early[k].hold != 8'h01)
        fail($sformatf("probe of set %0d accepted %0d cycles before its due time at N = 1 held %b, expected %b, %s",
                       entry[k][9:0], due - early[k].accepted, early[k].hold, 8'h01, "because a visit is never early"));
      if (late[k].hold != 8'h00)
        fail($sformatf("probe of set %0d accepted %0d cycles after its due time at N = 1 held %b, %s %s", entry[k][9:0],
                       late[k].accepted - due, late[k].hold, "expected no held lane with the walk's banks busy because",
                       rule));
    end
    expect_within_latency(stream_taken, "in gathers on the banks of the decay walk at N = 1");
    foreach (stream_lost[i])
      if (i > 0 && stream_lost[i - 1] == stream_lost[i] - 1)
        closures += (i == 1 || stream_lost[i - 2] != stream_lost[i] - 2);
    $display("walk at N = 1 on busy banks: %0d AGU cycles lost in %0d, %0d closures of the port", stream_lost.size(),
             stream_taken.size() + stream_lost.size(), closures);
    if (closures == 0)
      fail($sformatf("agu_ready never low for two cycles in a row with gathers following the walk's banks at N = 1, %s",
                     "expected the walk to fall nine visits behind and close the port"));
  endtask

  // At N = 1 the stream follows the walk's banks, as in walk_on_busy_banks, until nine visits are due and the AGU
  // port closes. Closures then recur every 100 cycles, and TUNE.decay is set to 0 so that it takes effect around
  // the next one. The stream starts on a different bank in each round, which moves the closures against apb_clk,
  // so that some of the writes take effect while the port is closed. With the walk stopped no visit is due, so from
  // four cycles after each write's pready the stream may lose no cycle.
  task automatic decay_stopped_behind();
    string rule = "with TUNE.decay at 0 no visit is due, and the port is closed for the walk only while visits are due";
    for (int round = 0; round < 16; round++) begin
      apb_op op = new();
      longint closed = -1;
      longint start;
      int lost = 0;
      apb_write(TUNE, 32'h0000_0104);
      cycles(8);
      start = cycle;
      stream_tag = 6'd26;
      stream_bank = 3'(round);
      stream_taken.delete();
      stream_lost.delete();
      stream_follow = 1;
      follow_state = 0;
      stream_on = 1;
      while (closed < 0 && cycle < start + 1000) begin
        @(posedge clk);
        for (int i = 1; i < stream_lost.size() && closed < 0; i++)
          if (stream_lost[i] == stream_lost[i - 1] + 1)
            closed = stream_lost[i - 1];
      end
      if (closed < 0) begin
        fail("the AGU port did not close in 1,000 cycles of gathers following the walk's banks at N = 1");
        stream_on = 0;
        stream_follow = 0;
        drain();
        continue;
      end

      while (cycle < closed + 84 + 4 * (round / 8))
        @(posedge clk);
      op.write = 1;
      op.addr = TUNE;
      op.wdata = 32'h0000_0004;
      op.check = 1;
      apb_queue.push_back(op);
      while (!op.done)
        @(posedge clk);
      cycles(44);
      stream_on = 0;
      stream_follow = 0;
      foreach (stream_lost[i])
        if (stream_lost[i] > op.done_cycle + 4)
          lost++;
      if (lost > 0)
        fail($sformatf("%0d AGU cycles lost from 4 to 44 cycles after TUNE.decay was set to 0 %s, %s %s", lost,
                       "with the walk nine visits behind about every 100 cycles", "expected none because", rule));
      expect_within_latency(stream_taken, "in gathers on the banks of the walk as it stops");
      drain();
    end

    // visits left due
    apb_write(TUNE, 32'h0000_0104);
    cycles(32);
  endtask

  // At N = 5 gathers keep S1 on bank 3, so a visit to a set on bank 3 waits 16 cycles and takes its lookup cycle 17
  // cycles after it falls due. A report with both PCs on bank 3 is accepted 0 to 4 cycles after the next such visit
  // falls due, and the two wait side by side. With the override at whole granularity, a scatter of the report's
  // scatter PC accepted 24 cycles after the report must find the store-set ID that the report gives both entries, so
  // the gather of the report's gather PC that follows waits on it.
  task automatic report_beside_visit();
    string rule = "a report accepted while the training queue is empty takes effect 24 or more cycles later";
    longint visit;
    apb_write(TUNE, 32'h0000_0504);
    apb_write(CTRL, 32'h57);
    cycles(8);
    stream_tag = 6'd29;
    stream_bank = 3'd3;
    stream_lost.delete();
    stream_on = 1;
    while (stream_lost.size() == 0)
      @(posedge clk);
    visit = stream_lost[0] - 17;
    for (int offset = 0; offset < 5; offset++) begin
      bit [15:0] gather_pc = {6'd30, 7'(2 * offset), 3'd3};
      bit [15:0] scatter_pc = {6'd30, 7'(2 * offset + 1), 3'd3};
      tb_instr s = make(1, scatter_pc, 8'hff);
      tb_instr g = make(0, gather_pc, 8'hff);
      longint accepted;
      visit += 256;
      while (cycle + 2 < visit + offset)
        @(posedge clk);
      vio_queue_gather.push_back(gather_pc);
      vio_queue_scatter.push_back(scatter_pc);
      while (vio_queue_gather.size() > 0 || vio_busy)
        @(posedge clk);
      accepted = last_vio_accept;
      while (cycle + 3 < accepted + 24)
        @(posedge clk);
      s.commit_hold = 1;
      s.not_before = accepted + 23;
      g.not_before = accepted + 23;
      push(s);
      push(g);
      wait_presented(g);
      if (s.accepted >= accepted + 24 && g.hold != 8'hff)
        fail($sformatf("%s %0d cycles after a report accepted %0d cycles after a visit on its bank fell due: %s %b, %s %s",
                       "gather of the reported gather PC behind a scatter of the reported scatter PC accepted",
                       s.accepted - accepted, accepted - visit, "hold", g.hold,
                       "expected 11111111 on the store set that the report gives both entries, because", rule));
      s.commit_hold = 0;
    end
    stream_on = 0;
    drain();
    apb_write(CTRL, 32'h37);
  endtask

  // At N = 2 gathers keep S1 on bank 3, so each visit to a set on bank 3 is late and takes a lookup cycle at once.
  // A report whose gather PC is in the next set on bank 3 that the walk visits, and whose scatter PC is 16 sets on,
  // is accepted 1 to 16 cycles before that set's due time, counted from set 40's visit. In the 32 cycles after the
  // report the stream may lose only the visit's cycle and the report's two. The walk stays short of the five due
  // visits that close the port at N = 2, so every lost cycle is counted. Probe gathers of the report's
  // gather PC, with lane 2 on a granule of a held scatter, must be held from 24 cycles after the report.
  task automatic report_on_visited_set();
    bit [15:0] entry[$] = {16'h2c28};
    string rule = "a report accepted while the training queue is empty takes effect 24 or more cycles later";
    string cost = "a report costs at most two single cycles, and the visit of its set on the busy bank one";
    longint visit;
    find_set_40(2, entry, visit);
    if (visit < 0)
      return;
    apb_write(TUNE, 32'h0000_0204);
    apb_write(CTRL, 32'h07);
    stream_tag = 6'd32;
    stream_bank = 3'd3;
    stream_lost.delete();
    stream_on = 1;
    for (int round = 0; round < 16; round++) begin
      int set = 107 + 64 * round;
      bit [15:0] gather_pc = {6'd33, 10'(set)};
      longint due = visit + 4 * (set - 40);
      longint accepted;
      tb_instr s = make(1, {6'd31, 7'(round), 3'd3}, 8'hff);
      tb_instr probes[$];
      int missed = 0;
      int lost = 0;
      while (cycle + 2 < due - 16 + round)
        @(posedge clk);
      vio_queue_gather.push_back(gather_pc);
      vio_queue_scatter.push_back({6'd34, 10'(set + 16)});
      while (vio_queue_gather.size() > 0 || vio_busy)
        @(posedge clk);
      accepted = last_vio_accept;
      s.commit_hold = 1;
      push(s);
      for (int at = 20; at <= 30; at++) begin
        tb_instr g = make(0, gather_pc, 8'hff);
        set_lane(g, 2, granule_of(s, 5), 0);
        while (cycle + 2 < accepted + at)
          @(posedge clk);
        g.not_before = accepted + at;
        push(g);
        probes.push_back(g);
      end
      wait_presented(probes[probes.size() - 1]);
      s.commit_hold = 0;
      cycles(8);
      foreach (probes[i])
        if (probes[i].accepted >= accepted + 24 && probes[i].hold != 8'h04)
          missed++;
      foreach (stream_lost[i])
        if (stream_lost[i] > accepted && stream_lost[i] <= accepted + 32)
          lost++;
      if (lost > 3)
        fail($sformatf("%0d AGU cycles lost in the 32 cycles after a report on set %0d, %0d cycles before %s %s",
                       lost, set, due - accepted, "its due time, expected at most 3 because", cost));
      if (missed > 0)
        fail($sformatf("%0d probe gathers of set %0d accepted 24 to 30 cycles after a report on that set, %s %s",
                       missed, set, "which the walk visits next on bank 3, not held, expected lane 2 held because",
                       rule));
    end
    stream_on = 0;
    drain();
    apb_write(CTRL, 32'h37);
  endtask

  // a core reset released at one phase of apb_clk, so that cycles counted from the release repeat from reset to reset
  task automatic phase_reset(int shift = 0);
    drain();
    @(posedge apb_clk);
    core_reset_low();
    repeat (5) @(posedge apb_clk);
    repeat (shift + 1) @(negedge clk);
    rst_n = 1;
    wait_agu_ready();
  endtask

  // The core reset is released at one phase of apb_clk and TUNE.decay is set to n at a fixed cycle after it, so the
  // walk keeps one phase from one reset to the next. Gathers on bank 5, each with one lane on a fresh granule, are
  // offered in every cycle from a fixed cycle. Unless delay is negative, a report on sets 141 and 725 of bank 5 is
  // offered delay cycles after the 600th, and at becomes its acceptance. at and the cycles that the stream lost are
  // counted from the release.
  task automatic bank_5_stream(int n, int delay, output longint at, output cycle_list lost);
    tb_instr stream[$];
    cycle_list taken;
    phase_reset();
    while (cycle < reset_release + 256)
      @(posedge clk);
    apb_write(TUNE, 32'h0000_0007 | (n << 8));
    for (int i = 0; i < 800; i++) begin
      tb_instr g = make(0, {6'd38, 7'(i), 3'd5}, 8'h01);
      g.not_before = reset_release + 383;
      stream.push_back(g);
      push(g);
    end
    at = -1;
    if (delay >= 0) begin
      while (cycle + 2 < reset_release + 984 + delay)
        @(posedge clk);
      vio_queue_gather.push_back(16'ha48d);
      vio_queue_scatter.push_back(16'hd2d5);
      while (vio_queue_gather.size() > 0 || vio_busy)
        @(posedge clk);
      at = last_vio_accept - reset_release;
    end
    wait_presented(stream[799]);
    taken = lost_cycles(stream);
    foreach (taken[i])
      lost.push_back(taken[i] - reset_release);
    expect_within_latency(stream, $sformatf("in gathers on bank 5 at N = %0d%s", n,
                                            delay >= 0 ? " around a report on bank 5" : ""));
    drain();
  endtask

  // At N = 1, 2 and 3 a report on two sets of bank 5, amid gathers on bank 5 in every cycle, is set against the
  // same stream from another core reset without it. At N = 1 and 2 the report comes at eight offsets one visit
  // apart, so that it meets every position of the walk's visits to bank 5. At N = 3 it comes at 16 offsets four
  // cycles apart, because there the cost depends on the cycle within the visit as well. Every cycle that the stream
  // loses in the 100 cycles from the report is counted, a closure of the port included, and the report may add at
  // most two. Before the report both streams must lose the same cycles, or the control is no control.
  task automatic report_cost_on_walk();
    string rule = "a report costs the AGU port at most two single cycles more than the same traffic without it";
    apb_write(CTRL, 32'h07);
    apb_write(TUNE, 32'h0000_0007);
    offer_limit = 0;
    for (int n = 1; n <= 3; n++) begin
      cycle_list control;
      longint unused;
      int spacing = (n == 3) ? 2 : n;
      int offsets = (n == 3) ? 16 : 8;
      bank_5_stream(n, -1, unused, control);
      for (int step = 0; step < offsets; step++) begin
        cycle_list lost;
        longint at;
        int count = 0;
        int without = 0;
        int longest = 0;
        int run = 0;
        int mismatch = 0;
        bank_5_stream(n, step << spacing, at, lost);
        foreach (lost[i])
          if (lost[i] < at)
            mismatch += !listed(control, lost[i]);
          else if (lost[i] < at + 100) begin
            count++;
            run = (i > 0 && lost[i - 1] == lost[i] - 1 && lost[i - 1] >= at) ? run + 1 : 1;
            if (run > longest)
              longest = run;
          end
        foreach (control[j])
          if (control[j] < at)
            mismatch += !listed(lost, control[j]);
          else if (control[j] < at + 100)
            without++;
        $display("report at N = %0d, %0d cycles into gathers on bank 5: %0d AGU cycles lost in the 100 from it %s",
                 n, 600 + (step << spacing), count,
                 $sformatf("with a longest run of %0d, %0d without it", longest, without));
        if (mismatch != 0)
          fail($sformatf("gathers on bank 5 at N = %0d lost different cycles before a report and in its control, %s", n,
                         "counted from the core reset"));
        if (count > without + 2)
          fail($sformatf("%s at N = %0d lost %0d AGU cycles in the 100 from its acceptance%s, against %0d %s, %s %s",
                         "gathers on bank 5 around a report with both PCs on bank 5", n, count,
                         longest > 1 ? $sformatf(", %0d of them in a row", longest) : "", without,
                         "in the same stream without it", "expected at most 2 more because", rule));
      end
    end
    apb_write(CTRL, 32'h37);
    offer_limit = 20;
  endtask

  // With TUNE.decay set to 2 at a fixed cycle after a phase_reset, gathers on bank 5 from before the write lose
  // their first cycle to the visit of set 5, which waits 16 cycles and takes its lookup cycle 17 cycles after it
  // falls due. Unless report_at is negative, a report whose gather PC is on bank 2 and whose scatter PC is in set
  // due_set is offered at report_at. A scatter kept uncommitted and probe gathers of the gather PC follow at the
  // same cycles with or without the report. Cycles are counted from the release.
  task automatic due_set_stream(int due_set, int round, longint report_at, output longint first_lost,
                                output cycle_list lost, output tb_instr probes[$]);
    bit [15:0] gather_pc = {6'd40, 7'(round), 3'd2};
    tb_instr s = make(1, {6'd41, 7'(round), 3'd5}, 8'hff);
    phase_reset();
    while (cycle < reset_release + 200)
      @(posedge clk);
    stream_tag = 6'd39;
    stream_bank = 3'd5;
    stream_made = 0;
    stream_lost.delete();
    stream_taken.delete();
    stream_on = 1;
    while (cycle < reset_release + 256)
      @(posedge clk);
    apb_write(TUNE, 32'h0000_0204);
    while (stream_lost.size() == 0)
      @(posedge clk);
    first_lost = stream_lost[0] - reset_release;
    probes.delete();
    if (report_at >= 0) begin
      while (cycle < reset_release + report_at - 10)
        @(posedge clk);
      s.commit_hold = 1;
      push(s);
      while (cycle + 2 < reset_release + report_at)
        @(posedge clk);
      if (due_set >= 0) begin
        vio_queue_gather.push_back(gather_pc);
        vio_queue_scatter.push_back({6'd42, 10'(due_set)});
      end
      for (int at = 20; at <= 30; at++) begin
        tb_instr g = make(0, gather_pc, 8'hff);
        set_lane(g, 2, granule_of(s, 5), 0);
        while (cycle < reset_release + report_at + at - 1)
          @(posedge clk);
        push(g);
        probes.push_back(g);
      end
      wait_presented(probes[probes.size() - 1]);
    end
    while (cycle < reset_release + report_at + 120)
      @(posedge clk);
    stream_on = 0;
    s.commit_hold = 0;
    lost.delete();
    foreach (stream_lost[i])
      lost.push_back(stream_lost[i] - reset_release);
    expect_within_latency(stream_taken, "in gathers on bank 5 at N = 2 around the due time of a set on bank 5");
    drain();
  endtask

  // At N = 2 a visit to a set on bank 5 amid gathers on bank 5 waits 16 cycles for its bank. A report whose gather
  // PC is on idle bank 2 and whose scatter PC is in that set is accepted 2, 5 or 8 cycles after the set falls due,
  // and set against the same traffic from another core reset without it. Once the report has made its first read,
  // or waited 12 cycles, it takes its lookup cycle for the scatter read at once, so the stream must lose a cycle in
  // the 16 after the report that it does not lose without it. In the 100 cycles from the report it may lose at most
  // two more, the visit must still take its cycle within 32 cycles of its due time, and probe gathers of the gather
  // PC must be held from 24 cycles after the report. The scatter that the probes wait on is on bank 5 and comes
  // shortly before the report, because a scatter kept uncommitted from the start would hold its tag when the tags
  // wrap, and one on another bank would give the report's read a free cycle.
  task automatic report_on_due_set();
    string rule = {"a report that has made its first read takes its lookup cycle at once while the walk's next due ",
                   "visit is to one of its sets"};
    string cost = "a report costs the AGU port at most two single cycles more than the same traffic without it";
    string bound = "a visit can be late by up to 32 cycles when training or lookups hold the banks";
    string train = "a report accepted while the training queue is empty takes effect 24 or more cycles later";
    cycle_list lost;
    tb_instr probes[$];
    longint first_lost;
    longint due;
    int due_set;
    apb_write(CTRL, 32'h07);
    apb_write(TUNE, 32'h0000_0004);
    offer_limit = 0;
    due_set_stream(-1, 0, -1, first_lost, lost, probes);
    due_set = 5 + 8 * ((900 - (first_lost - 17)) / 32);
    due = first_lost - 17 + 4 * (due_set - 5);
    for (int round = 0; round < 3; round++) begin
      cycle_list without;
      longint control_first;
      longint at = due + 2 + 3 * round;
      int count = 0;
      int count_without = 0;
      int early = 0;
      int visit_window = 0;
      int missed = 0;
      due_set_stream(-1, round, at, control_first, without, probes);
      due_set_stream(due_set, round, at, first_lost, lost, probes);
      if (last_vio_accept - reset_release != at)
        fail($sformatf("report on set %0d accepted %0d cycles after it was offered", due_set,
                       last_vio_accept - reset_release - at));
      foreach (lost[i]) begin
        if (lost[i] >= at && lost[i] < at + 100)
          count++;
        if (lost[i] > at && lost[i] <= at + 16 && !listed(without, lost[i]))
          early++;
        if (lost[i] > due && lost[i] <= due + 32)
          visit_window++;
      end
      foreach (without[i])
        if (without[i] >= at && without[i] < at + 100)
          count_without++;
      foreach (probes[i])
        if (probes[i].accepted >= last_vio_accept + 24 && probes[i].hold != 8'h04)
          missed++;
      $display("report on set %0d, %0d cycles after its due time at N = 2: %0d AGU cycles lost in the 100 from it, %s",
               due_set, at - due, count, $sformatf("%0d without it, %0d %s, %0d in the 32 after the due time",
               count_without, early, "of them in its first 16 and not without it", visit_window));
      if (control_first != first_lost)
        fail($sformatf("gathers on bank 5 lost their first cycle at %0d and %0d cycles from the core reset, %s",
                       first_lost, control_first, "with and without a report"));
      if (early == 0)
        fail($sformatf("%s %0d, accepted %0d cycles after its due time, other than those lost without it, %s %s",
                       "no AGU cycle lost in the 16 cycles after a report on set", due_set, at - due,
                       "expected the report's own because", rule));
      if (count > count_without + 2)
        fail($sformatf("%0d AGU cycles lost in the 100 after a report on set %0d, against %0d %s, %s %s", count,
                       due_set, count_without, "in the same stream without it", "expected at most 2 more because",
                       cost));
      if (visit_window < 2)
        fail($sformatf("%0d AGU cycles lost in the 32 cycles after set %0d fell due on a busy bank with a %s %s",
                       visit_window, due_set, "report on that set, expected 2, one for the report and one for the",
                       {"visit, because ", bound}));
      if (missed > 0)
        fail($sformatf("%0d probe gathers accepted 24 to 30 cycles after a report on set %0d not held, %s %s", missed,
                       due_set, "expected lane 2 held because", train));
    end
    apb_write(CTRL, 32'h37);
    offer_limit = 20;
  endtask

  // At N = 7 gathers on bank 1 keep the visit of set 1 waiting 16 cycles for its bank, and it takes its lookup cycle
  // 17 cycles after it falls due. TUNE.decay is set to 0 while the visit waits and back to 7 about 70 cycles later,
  // long before set 2 falls due. The core reset is released at eight phases of apb_clk and the stop starts at two
  // apb_clk edges, so that it lands after 1 to 16 cycles of the wait. The visit's wait stands still while the walk
  // is stopped, so its first lookup cycle must still come 17 cycles after its due time, not counting the stopped
  // cycles, which are taken as the time between the two writes' pready. The last cycle lost for it must come within
  // 32 cycles on the same count, and no cycle may be lost while the walk is stopped.
  task automatic decay_restart_wait();
    string rule = {"a visit's wait is counted from the cycle it falls due without the cycles in which the walk is ",
                   "stopped, and a visit that is not late takes a lookup cycle after waiting 16 cycles"};
    string bound = "a visit can be late by up to 32 cycles, and the cycles in which the walk is stopped do not count";
    longint due = -1;
    apb_write(CTRL, 32'h07);
    offer_limit = 0;
    for (int round = -1; round < 16; round++) begin
      apb_op stop = new();
      apb_op restart = new();
      longint first = -1;
      longint last = -1;
      longint stopped_for;
      int stopped = 0;
      phase_reset(round < 0 ? 0 : round % 8);
      while (cycle < reset_release + 200)
        @(posedge clk);
      stream_tag = 6'd43;
      stream_bank = 3'd1;
      stream_made = 0;
      stream_lost.delete();
      stream_taken.delete();
      stream_on = 1;
      while (cycle < reset_release + 256)
        @(posedge clk);
      apb_write(TUNE, 32'h0000_0704);

      // due time from a round without the stop
      if (round < 0) begin
        while (stream_lost.size() == 0)
          @(posedge clk);
        due = stream_lost[0] - 17 - reset_release;
        stream_on = 0;
        drain();
        continue;
      end

      while (cycle < reset_release + due - 12 + 8 * (round / 8))
        @(posedge clk);
      stop.write = 1;
      stop.addr = TUNE;
      stop.wdata = 32'h0000_0004;
      stop.check = 1;
      apb_queue.push_back(stop);
      while (!stop.done)
        @(posedge clk);
      cycles(24);
      restart.write = 1;
      restart.addr = TUNE;
      restart.wdata = 32'h0000_0704;
      restart.check = 1;
      apb_queue.push_back(restart);
      while (!restart.done)
        @(posedge clk);
      cycles(40);
      stream_on = 0;
      stopped_for = restart.done_cycle - stop.done_cycle;
      foreach (stream_lost[i])
        if (stream_lost[i] > stop.done_cycle && stream_lost[i] <= restart.setup_cycle)
          stopped++;
        else begin
          longint wait_cycles = stream_lost[i] - reset_release - due;
          if (stream_lost[i] > stop.done_cycle)
            wait_cycles -= stopped_for;
          if (first < 0)
            first = wait_cycles;
          last = wait_cycles;
        end
      if (stopped > 0)
        fail($sformatf("gathers on bank 1 lost %0d AGU cycles with decay stopped, expected none because %s", stopped,
                       "with TUNE.decay at 0 no visit is due"));
      if (first < 0)
        fail($sformatf("no AGU cycle lost to gathers on bank 1 in the 40 cycles after %s, %s",
                       "TUNE.decay was set back to 7 with a visit due",
                       "expected one because visits that are due when the walk stops are made once it starts again"));
      else begin
        if (first < 16 || first > 18)
          fail($sformatf("%s %0d cycles after its due time, not counting the %0d of a stop %0d cycles after it, %s %s",
                         "first AGU cycle lost to the visit of set 1 on a busy bank", first, stopped_for,
                         stop.done_cycle - reset_release - due, "expected 17 within 1 because", rule));
        if (last > 32)
          fail($sformatf("%s %0d cycles after its due time, not counting the %0d of a stop %0d cycles after it, %s %s",
                         "last AGU cycle lost to the visit of set 1 on a busy bank", last, stopped_for,
                         stop.done_cycle - reset_release - due, "expected at most 32 because", bound));
      end
      $display("visit of set 1 at N = 7 with the walk stopped from %0d to %0d cycles after its due time: %s",
               stop.done_cycle - reset_release - due, restart.done_cycle - reset_release - due,
               $sformatf("first lookup cycle %0d and last %0d cycles after it %s", first, last,
                         "without the stopped cycles"));
      expect_within_latency(stream_taken, "in gathers on bank 1 at N = 7 around a stop of the walk");
      drain();
    end
    apb_write(CTRL, 32'h37);
    offer_limit = 20;
  endtask

  // The last lookup before each core reset is on bank 0, which holds set 0, the first set the decay walk visits
  // after the reset. The reset is released at one phase of apb_clk, so the walk's ticks keep one phase against the
  // TUNE write, and the offsets span the eight cycles in which the visit of set 0 can fall.
  task automatic decay_after_reset();
    for (int offset = 19; offset <= 30; offset++) begin
      apb_op op = new();
      tb_instr g = make(0, 16'h0400, 8'hff);
      push(g);
      wait_presented(g);
      drain();
      @(posedge apb_clk);
      core_reset_low();
      repeat (5) @(posedge apb_clk);
      @(negedge clk);
      rst_n = 1;
      wait_agu_ready();

      // first instruction after the reset
      op.write = 1;
      op.addr = TUNE;
      op.wdata = 32'h0000_0304;
      op.check = 1;
      apb_queue.push_back(op);
      while (apb_current != op)
        @(posedge clk);
      g = make(0, 16'h0507, 8'hff);
      g.not_before = op.setup_cycle + offset - 1;
      push(g);
      wait_presented(g);
      expect_uncontended(g, $sformatf("first after a core reset, accepted %0d cycles after the setup of a TUNE write",
                                      g.accepted - op.setup_cycle));
      while (!op.done)
        @(posedge clk);
      drain();
    end
  endtask

  task automatic test_apb();
    bit [11:0] unused[9] = '{12'h030, 12'h034, 12'h03c, 12'h040, 12'h100, 12'h7fc, 12'h800, 12'hffc, 12'hfff};
    tb_instr s;
    tb_instr g;
    tb_instr t;
    // during the sweep after reset
    #(0.3);
    core_reset_low();
    apb_reset_low();
    #(0.01);
    checks_on = 1;
    fork
      core_reset_high(0);
      apb_reset_high(0);
    join
    repeat (9) @(posedge apb_clk);
    apb_check(STATUS);
    apb_check(FLUSH);
    wait_agu_ready();

    // reset values
    apb_expect(CTRL, 32'h7);
    apb_expect(TUNE, 32'hc04);
    apb_expect(FLUSH, 32'h0);
    apb_expect(STATUS, 32'h0);
    for (int i = 0; i < 8; i++)
      apb_expect(COUNT0 + 12'(4 * i), 32'h0);

    // every register, its writable bits and its aliases
    apb_write(CTRL, 32'hffff_ffff);
    apb_expect(CTRL, 32'h77);
    apb_expect(CTRL + 1, 32'h77);
    apb_expect(CTRL + 3, 32'h77);
    apb_write(CTRL + 2, 32'h0);
    apb_expect(CTRL, 32'h0);
    apb_write(CTRL, 32'h7);
    apb_write(TUNE, 32'hffff_ffff);
    apb_expect(TUNE, 32'hf07);
    apb_write(TUNE + 3, 32'h0000_0004);
    apb_expect(TUNE + 1, 32'h4);
    apb_write(STATUS, 32'hffff_ffff);
    apb_expect(STATUS, 32'h0);
    apb_write(FLUSH, 32'hffff_fffe);
    cycles(20);
    apb_expect(FLUSH, 32'h0);
    for (int i = 0; i < 8; i++) begin
      apb_write(COUNT0 + 12'(4 * i), 32'ha5a5_0000 + i);
      apb_expect(COUNT0 + 12'(4 * i), 32'ha5a5_0000 + i);
      apb_write(COUNT0 + 12'(4 * i) + 1, 32'h5a5a_ffff - i);
      apb_expect(COUNT0 + 12'(4 * i) + 2, 32'h5a5a_ffff - i);
      apb_write(COUNT0 + 12'(4 * i), 0);
    end

    // addresses outside the table
    foreach (unused[i]) begin
      apb_op op;
      apb_access(1, unused[i], 32'hffff_ffff, op);
      apb_access(0, unused[i], 0, op);
    end
    apb_expect(CTRL, 32'h7);
    apb_expect(TUNE, 32'h4);
    for (int i = 0; i < 8; i++)
      apb_expect(COUNT0 + 12'(4 * i), 32'h0);

    // every counter against the bench's own count
    apb_write(CTRL, 32'h37);
    cycles(8);
    s = make(1, 16'h0101, 8'hff);
    s.commit_hold = 1;
    push(s);
    for (int i = 0; i < 3; i++) begin
      g = make(0, 16'h0202 + 16'(i), 8'hff);
      set_lane(g, i, granule_of(s, i), 3);
      push(g);
    end
    wait_presented(g);
    cycles(20);
    apb_check(STATUS);
    s.commit_hold = 0;
    for (int i = 0; i < 10; i++)
      push(make(1, 16'h0300 + 16'(i), 8'h0f));
    report(16'h0404, 16'h0505);
    squash_wanted = 2;
    while (squash_wanted != 0)
      @(posedge clk);
    drain();
    check_counters();
    apb_check(STATUS);

    // counting off, then wrapping
    apb_write(CTRL, 32'h33);
    cycles(8);
    push(make(0, 16'h0606, 8'h3));
    drain();
    check_counters();
    apb_write(CTRL, 32'h37);
    apb_write(COUNT0, 32'hffff_ffff);
    cycles(8);
    push(make(0, 16'h0606, 8'h3));
    drain();
    apb_expect(COUNT0, 32'h0);

    // a register write reaches instructions four cycles after apb_pready
    apb_write(CTRL, 32'h07);
    report(16'h0707, 16'h0b0b);
    cycles(30);
    s = make(1, 16'h0c0c, 8'hff);
    s.commit_hold = 1;
    push(s);
    fork
      for (int i = 0; i < 80; i++) begin
        t = make(0, 16'h0707, 8'hff);
        set_lane(t, 6, granule_of(s, 6), 1);
        t.not_before = cycle + 1;
        push(t);
        cycles(1);
      end
      begin
        cycles(10);
        apb_write(CTRL, 32'h7e);
      end
    join
    s.commit_hold = 0;
    drain();
    apb_write(CTRL, 32'h37);

    // flush leaves window, sequencer and counters alone
    report(16'h0808, 16'h0909);
    cycles(30);
    apb_write(CTRL, 32'h07);
    cycles(8);
    s = make(1, 16'h0a0a, 8'hff);
    s.commit_hold = 1;
    g = make(0, 16'h0808, 8'hff);
    set_lane(g, 2, granule_of(s, 5), 0);
    expect_hold(g, 8'h04);
    push(s);
    push(g);
    wait_presented(g);
    cycles(10);
    fork
      apb_write(FLUSH, 32'h1);
      begin
        repeat (3) @(posedge apb_clk);
        apb_check(FLUSH);
        apb_check(STATUS);
      end
    join
    apb_check(FLUSH);
    apb_check(STATUS);
    cycles(150);
    apb_check(STATUS);
    apb_check(FLUSH);
    check_counters();
    s.commit_hold = 0;
    drain();
    probe(16'h0808, 8'h00);
    check_counters();

    // FLUSH.busy read well inside a flush sweep and inside the sweep after a core reset
    apb_write(FLUSH, 32'h1);
    @(posedge apb_clk);
    apb_check(FLUSH);
    cycles(200);
    apb_expect(FLUSH, 32'h0);
    core_reset_low();
    core_reset_high(0);
    repeat (9) @(posedge apb_clk);
    apb_check(FLUSH);
    wait_agu_ready();
    apb_expect(FLUSH, 32'h0);
  endtask

  task automatic test_train();
    bit [15:0] g1 = 16'h0411;
    bit [15:0] s1 = 16'h0822;
    bit [15:0] g2 = 16'h0c33;
    bit [15:0] s2 = 16'h1044;
    bit [15:0] g3 = 16'h1455;
    bit [15:0] s3 = 16'h1866;
    bit [15:0] same = 16'h1c77;
    bit [15:0] g4 = 16'h2088;
    bit [15:0] s4 = 16'h2499;
    bit [15:0] d1 = 16'h28aa;
    bit [15:0] f1 = 16'h2cbb;
    bit [15:0] fs = 16'h30cc;
    bit [15:0] way_a = 16'h0123;
    bit [15:0] way_b = 16'h0523;
    bit [15:0] way_c = 16'h0923;
    bit [15:0] way_e = 16'h0d23;
    bit [15:0] other = 16'h3344;
    bit [15:0] g5 = 16'h3455;
    bit [15:0] s5 = 16'h3866;
    bit [15:0] shared_g = 16'h3d4e;
    bit [15:0] shared_s = 16'h414e;
    bit [15:0] spare = 16'h4c3a;
    pview_t flushed_set;
    int first_set;
    tb_instr s;
    tb_instr g;
    apb_write(TUNE, 32'h0000_0004);
    cycles(8);

    // untrained, then per element, then whole
    probe(g1, 8'h00);
    report(g1, s1);
    cycles(30);
    probe(g1, 8'h04);
    report(g1, s1);
    cycles(30);
    probe(g1, 8'hff);
    report(g1, s1);
    cycles(30);
    probe(g1, 8'hff);

    // store set: the scatter's slot is waited on without an address conflict
    s = make(1, s1, 8'hff);
    s.commit_hold = 1;
    g = make(0, g1, 8'hff);
    expect_hold(g, 8'hff);
    push(s);
    push(g);
    wait_presented(g);
    cycles(10);
    s.commit_hold = 0;
    drain();

    // two reports for one new entry in consecutive cycles
    vio_queue_gather.push_back(g2);
    vio_queue_scatter.push_back(s2);
    vio_queue_gather.push_back(g2);
    vio_queue_scatter.push_back(s2);
    while (vio_queue_gather.size() > 0 || vio_busy)
      @(posedge clk);
    cycles(60);
    probe(g2, 8'hff);

    // store-set IDs: a new one, then the smaller of two
    report(g3, s3);
    cycles(30);
    report(g3, s1);
    cycles(30);
    s = make(1, s3, 8'hff);
    s.commit_hold = 1;
    g = make(0, g3, 8'hff);
    expect_hold(g, 8'h00);
    push(s);
    push(g);
    wait_presented(g);
    s.commit_hold = 0;
    drain();
    s = make(1, s1, 8'hff);
    s.commit_hold = 1;
    g = make(0, g3, 8'hff);
    expect_hold(g, 8'hff);
    push(s);
    push(g);
    wait_presented(g);
    s.commit_hold = 0;
    drain();

    // one PC on both sides of a report
    report(same, same);
    cycles(30);
    probe(same, 8'h04);

    // training switched off, predictions switched off, override
    apb_write(CTRL, 32'h05);
    report(g4, s4);
    cycles(30);
    probe(g4, 8'h00);
    apb_write(CTRL, 32'h06);
    cycles(8);
    probe(g1, 8'h00);
    apb_write(CTRL, 32'h17);
    cycles(8);
    probe(g1, 8'h00);
    apb_write(CTRL, 32'h37);
    cycles(8);
    probe(g1, 8'h04);
    apb_write(CTRL, 32'h77);
    cycles(8);
    probe(other, 8'hff);

    // training ignores CTRL.enable and the override
    apb_write(CTRL, 32'h72);
    report(g5, s5);
    cycles(30);
    apb_write(CTRL, 32'h07);
    cycles(8);
    probe(g5, 8'h04);

    // both PCs new in one set: the gather takes way 0 and the scatter way 1, with one store set
    report(shared_g, shared_s);
    cycles(30);
    probe(shared_g, 8'h04);
    apb_write(CTRL, 32'h57);
    cycles(8);
    s = make(1, shared_s, 8'hff);
    s.commit_hold = 1;
    g = make(0, shared_g, 8'hff);
    expect_hold(g, 8'hff);
    push(s);
    push(g);
    wait_presented(g);
    s.commit_hold = 0;
    drain();
    apb_write(CTRL, 32'h07);
    cycles(8);

    // replacement on equal confidence takes way 0
    report(way_a, 16'h4000);
    cycles(30);
    report(way_b, 16'h4000);
    cycles(30);
    report(way_c, 16'h4000);
    cycles(30);
    probe(way_a, 8'h00);
    probe(way_b, 8'h04);
    probe(way_c, 8'h04);
    report(d1, 16'h4100);
    cycles(30);
    report(f1, fs);
    cycles(30);

    // decay: three to four visits of every set
    apb_write(TUNE, 32'h0000_0104);
    cycles(7168);
    apb_write(TUNE, 32'h0000_0005);
    cycles(8);
    probe(d1, 8'h00);
    apb_write(TUNE, 32'h0000_0003);
    cycles(8);
    probe(d1, 8'h04);
    probe(g1, 8'hff);
    s = make(1, s1, 8'hff);
    s.commit_hold = 1;
    g = make(0, g1, 8'hff);
    expect_hold(g, 8'hff);
    push(s);
    push(g);
    wait_presented(g);
    s.commit_hold = 0;
    drain();

    // the lower confidence way is replaced
    report(way_c, 16'h4000);
    cycles(30);
    report(way_e, 16'h4000);
    cycles(30);
    probe(way_b, 8'h00);
    probe(way_c, 8'hff);
    probe(way_e, 8'h04);

    // a decayed entry below the threshold is trained back without escalation
    apb_write(TUNE, 32'h0000_0005);
    cycles(8);
    probe(f1, 8'h00);
    report(f1, fs);
    cycles(30);
    probe(f1, 8'h04);

    // a full training queue holds lsu_vio_ready low
    for (int i = 0; i < 6; i++) begin
      vio_queue_gather.push_back(16'h5000 + 16'(i * 8));
      vio_queue_scatter.push_back(16'h5404 + 16'(i * 8));
    end
    fork
      apb_check(STATUS);
      while (vio_queue_gather.size() > 0 || vio_busy)
        @(posedge clk);
    join
    cycles(200);
    apb_check(STATUS);
    probe(16'h5000 + 16'(5 * 8), 8'h04);

    // flush clears entries and store sets but keeps the window
    s = make(1, s1, 8'hff);
    s.commit_hold = 1;
    push(s);
    wait_presented(s);
    flushed_set = model.view_of(s1, cycle, cycle);
    apb_write(FLUSH, 32'h1);
    cycles(160);
    g = make(0, g1, 8'hff);
    set_lane(g, 2, granule_of(s, 5), 0);
    expect_hold(g, 8'h00);
    push(g);
    wait_presented(g);
    report(g1, s1);
    cycles(30);
    report(g1, spare);
    cycles(30);
    report(g1, s1);
    cycles(30);
    g = make(0, g1, 8'hff);
    expect_hold(g, 8'h00);
    push(g);
    wait_presented(g);

    // 128 new store sets reuse every ID, so a record left over from before the flush would be found
    for (int i = 0; i < 128; i++) begin
      report(16'h8000 | 16'(i * 8 + 4), 16'h8000 | 16'(i * 8 + 5));
      cycles(25);
    end
    apb_write(CTRL, 32'h57);
    cycles(8);

    // The set that took the ID of s goes first, because s has to commit before 128 younger tags are handed out.
    first_set = -1;
    for (int i = 0; i < 128; i++) begin
      pview_t v = model.view_of(16'h8000 | 16'(i * 8 + 4), cycle, cycle);
      if (v.hit && v.has_id && v.id == flushed_set.id)
        first_set = i;
    end
    if (!flushed_set.hit || !flushed_set.has_id || first_set < 0)
      fail("no new store set took the ID that the held scatter had before the flush");
    for (int j = 0; j < 128; j++) begin
      g = make(0, 16'h8000 | 16'(((first_set + j) % 128) * 8 + 4), 8'hff);
      expect_hold(g, 8'h00);
      push(g);
      if (j == 0) begin
        wait_presented(g);
        s.commit_hold = 0;
      end
    end
    wait_presented(g);
    drain();

    // the report with a new scatter took no new ID, so the last of the 128 sets shares the ID of g1 and s1
    s = make(1, s1, 8'hff);
    s.commit_hold = 1;
    push(s);
    g = make(0, 16'h8000 | 16'(127 * 8 + 4), 8'hff);
    expect_hold(g, 8'hff);
    push(g);
    g = make(0, 16'h8000 | 16'(126 * 8 + 4), 8'hff);
    expect_hold(g, 8'h00);
    push(g);
    wait_presented(g);
    s.commit_hold = 0;
    drain();

    // Every store-set entry is tried with its scatter in every slot. The window stays full, so each scatter evicts
    // the oldest and the slots are taken in turn, and five extra scatters per pass move every set on by one slot.
    for (int pass = 0; pass < 6; pass++)
      for (int k = -5; k < 128; k++) begin
        tb_instr t;
        if (k < 0) begin
          t = make(1, 16'h6000 + 16'(pass * 8 - k), 8'hff);
          t.commit_delay = 150;
          store_set_step(t);
          continue;
        end
        t = make(1, 16'h8000 | 16'(k * 8 + 5), 8'hff);
        t.commit_delay = 150;
        t.mask = 8'($urandom) | 8'h01;
        store_set_step(t);
        if (k >= 1) begin
          t = make(0, 16'h8000 | 16'((k - 1) * 8 + 4), 8'hff);
          t.mask = 8'($urandom) | 8'h80;
          expect_hold(t, t.mask);
          store_set_step(t);
        end
        if (k >= 9) begin
          t = make(0, 16'h8000 | 16'((k - 9) * 8 + 4), 8'hff);
          expect_hold(t, 8'h00);
          store_set_step(t);
        end
      end
    drain();

    // a scatter's entry, at none, reported as a gather moves up to per element
    apb_write(CTRL, 32'h07);
    cycles(8);
    report(16'h4d3e, 16'h4e3f);
    cycles(30);
    report(16'h4e3f, 16'h4f36);
    cycles(30);
    probe(16'h4e3f, 8'h04);

    // one PC hits and the other misses in one full set, and the missing one takes the other way
    report(16'h15f6, 16'h16f7);
    cycles(30);
    report(16'h1af7, 16'h19f6);
    cycles(30);
    report(16'h1ef7, 16'h16f7);
    cycles(30);
    probe(16'h1ef7, 8'h04);
    probe(16'h1af7, 8'h00);
    report(16'h26ef, 16'h25ee);
    cycles(30);
    report(16'h2aef, 16'h29ee);
    cycles(30);
    report(16'h26ef, 16'h2eef);
    cycles(30);
    probe(16'h26ef, 8'hff);
    probe(16'h2aef, 8'h00);
    apb_write(CTRL, 32'h57);
    cycles(8);
    s = make(1, 16'h16f7, 8'hff);
    s.commit_hold = 1;
    push(s);
    g = make(0, 16'h15f6, 8'hff);
    expect_hold(g, 8'hff);
    push(g);
    g = make(0, 16'h1ef7, 8'hff);
    expect_hold(g, 8'hff);
    push(g);
    wait_presented(g);
    s.commit_hold = 0;
    drain();
    apb_write(CTRL, 32'h07);
    check_counters();
    decay_walk();
    decay_walk_busy();
    decay_behind_reports();
  endtask

  // With a threshold of 7, an entry trained to confidence 7 is in force until the decay visit of its set. Probes
  // of pc, with lane 2 on a granule of the held scatter s, come every 4 cycles from cycle first and every 16 cycles
  // after first + 64, up to cycle last. visit is the acceptance of the first probe with no held lane, else -1.
  task automatic find_visit(bit [15:0] pc, tb_instr s, longint first, longint last, output longint visit);
    tb_instr probes[$];
    longint next = first;
    visit = -1;
    while (visit < 0 && cycle <= last + 40) begin
      if (next <= last && agu_queue.size() == 0) begin
        tb_instr g = make(0, pc, 8'hff);
        set_lane(g, 2, granule_of(s, 5), 0);
        g.not_before = next;
        push(g);
        probes.push_back(g);
        next += (next < first + 64) ? 4 : 16;
      end
      @(posedge clk);
      foreach (probes[i])
        if (visit < 0 && probes[i].presented >= 0 && probes[i].hold == 0)
          visit = probes[i].accepted;
      if (next > last && probes[probes.size() - 1].presented >= 0)
        break;
    end
    if (visit >= 0 && visit == probes[0].accepted)
      fail($sformatf("set %0d was visited by the decay walk before cycle %0d, its earliest due cycle", pc[9:0], visit));
  endtask

  // Sets 40, 190, 340 and 490 at one set every 8 cycles fall due 1,200 cycles apart. The intervals are measured
  // undisturbed, across a flush, and across reports on bank 4, the bank of the last lookup. A visit can be 32
  // cycles late and a probe resolves 4 cycles, so each interval is allowed 40 cycles either way.
  task automatic decay_walk();
    bit [15:0] entry[4] = '{16'h2c28, 16'h2cbe, 16'h2d54, 16'h2dea};
    string between[4] = '{"", "", " across a flush", " across a stream of reports"};
    longint visit[4];
    longint due;
    apb_op op = new();
    tb_instr s;
    core_reset_low();
    core_reset_high(0);
    wait_agu_ready();
    op.write = 1;
    op.addr = TUNE;
    op.wdata = 32'h0000_0307;
    op.check = 1;
    apb_queue.push_back(op);
    while (!op.done)
      @(posedge clk);
    foreach (entry[i])
      report(entry[i], entry[i] ^ 16'h3200);

    // set 40, the 41st visit after the write
    s = make(1, 16'h37f0, 8'hff);
    s.commit_hold = 1;
    push(s);
    find_visit(entry[0], s, op.setup_cycle + 8 * 40, op.done_cycle + 8 * 41 + 72, visit[0]);
    if (visit[0] < 0)
      fail($sformatf("no decay visit of set 40 by cycle %0d, 41 periods of 8 cycles and 72 more after a TUNE write",
                     op.done_cycle + 8 * 41 + 72));
    s.commit_hold = 0;
    drain();

    for (int k = 1; k < 4 && visit[k - 1] >= 0; k++) begin
      string rule = (k == 2) ? "since a flush does not move the walk" : "since late visits are made up";
      if (k == 2) begin
        apb_write(FLUSH, 32'h1);
        cycles(160);
        report(entry[2], entry[2] ^ 16'h3200);
        report(entry[3], entry[3] ^ 16'h3200);
      end
      s = make(1, 16'h37f0 + 16'(4 * k), 8'hff);
      s.commit_hold = 1;
      push(s);
      if (k == 3) begin
        wait_presented(s);
        for (int i = 0; cycle < visit[2] + 700; i++) begin
          report({6'd14, 7'(64 + i % 30), 3'd4}, {6'd15, 7'(96 + i % 30), 3'd4});
          cycles(4 + i % 9);
        end
      end
      due = visit[k - 1] + 1200;
      find_visit(entry[k], s, due - 40, due + 232, visit[k]);
      if (visit[k] < 0)
        fail($sformatf("no decay visit of set %0d up to 1432 cycles after that of set %0d%s, expected 1200 +/- 40, %s",
                       entry[k][9:0], entry[k - 1][9:0], between[k], rule));
      else if (visit[k] < due - 40 || visit[k] > due + 40)
        fail($sformatf("decay visit of set %0d came %0d cycles after that of set %0d%s, expected 1200 +/- 40, %s",
                       entry[k][9:0], visit[k] - visit[k - 1], entry[k - 1][9:0], between[k], rule));
      s.commit_hold = 0;
      drain();
    end
    $display("decay visits of sets 40, 190, 340 and 490 in cycles %0d, %0d, %0d and %0d", visit[0], visit[1], visit[2],
             visit[3]);
  endtask

  // A probe pair is a scatter with PC 0xfff2 on fresh granules and a gather of pc with lane 0 on the scatter's lane
  // 0. With a threshold of 7 the gather's lane 0 is held while its entry has confidence 7 and goes once a visit has
  // lowered it. Pairs are offered from cycle first, one every step cycles up to cycle last, and with until_free the
  // run ends at the first gather that goes. visit is the acceptance of that gather, else -1.
  function automatic tb_instr probe_pair(bit [15:0] pc, longint at);
    tb_instr s = make(1, 16'hfff2, 8'hff);
    tb_instr g = make(0, pc, 8'hff);
    set_lane(g, 0, granule_of(s, 0), 0);
    s.not_before = at;
    g.not_before = at;
    push(s);
    push(g);
    return g;
  endfunction

  task automatic probe_run(bit [15:0] pc, longint first, longint last, int step, bit until_free, output longint visit,
                           output tb_instr probes[$]);
    longint next = first;
    visit = -1;
    probes.delete();
    while (next <= last || (probes.size() > 0 && probes[probes.size() - 1].presented < 0)) begin
      if (next <= last && cycle + 1 >= next && agu_queue.size() == 0) begin
        probes.push_back(probe_pair(pc, next));
        next += step;
      end
      @(posedge clk);
      foreach (probes[i])
        if (visit < 0 && probes[i].presented >= 0 && probes[i].hold == 0)
          visit = probes[i].accepted;
      if (until_free && visit >= 0)
        break;
    end
  endtask

  // After a core reset, sets 40, 200 and 540 are trained with the walk stopped, and TUNE.decay is set to 3. Set 40's
  // visit is found with no other traffic. For the 2,400 cycles from there to set 340, the AGU offers a gather on
  // bank 5 in every cycle and the LSU a report with both PCs on bank 5 every 20 cycles, so every report waits for
  // its bank while the walk goes on, and probe pairs of set 200 come every 16 cycles around its due time. Then only
  // probes of set 540 follow. Each visit must come within 32 cycles of its due time, counted from set 40's.
  task automatic decay_walk_busy();
    bit [15:0] entry[3] = '{16'h2c28, 16'h2cc8, 16'h2e1c};
    string rule = "a visit can be late by up to 32 cycles when training or lookups hold the banks";
    apb_op op = new();
    tb_instr probes[$];
    tb_instr probes_200[$];
    longint visit_40;
    longint visit_200;
    longint visit_540;
    longint start;
    longint due;
    longint reports_before;
    int reports = 0;
    int bank_visits = 0;
    int early = 0;
    int late = 0;
    @(negedge clk);
    core_reset_low();
    core_reset_high(0);
    wait_agu_ready();
    apb_write(TUNE, 32'h0000_0007);
    foreach (entry[i])
      report(entry[i], entry[i] ^ 16'h1e00);
    op.write = 1;
    op.addr = TUNE;
    op.wdata = 32'h0000_0307;
    op.check = 1;
    apb_queue.push_back(op);
    while (!op.done)
      @(posedge clk);

    // set 40, the 41st visit after the write
    probe_run(entry[0], op.setup_cycle + 8 * 40, op.done_cycle + 8 * 41 + 40, 2, 1, visit_40, probes);
    if (visit_40 < 0) begin
      fail($sformatf("no decay visit of set 40 by cycle %0d, 41 periods of 8 cycles and 40 more after a TUNE write",
                     op.done_cycle + 8 * 41 + 40));
      return;
    end
    if (visit_40 == probes[0].accepted)
      fail($sformatf("set 40 was visited by the decay walk before cycle %0d, its earliest due cycle", visit_40));

    // bank 5 busy with lookups and reports, set 200 due 160 visits after set 40
    start = cycle;
    reports_before = vio_accepted_count;
    stream_tag = 6'd22;
    stream_bank = 3'd5;
    stream_taken.delete();
    stream_lost.delete();
    stream_on = 1;
    due = visit_40 + 8 * 160;
    fork
      for (int i = 0; i < 120; i++) begin
        while (cycle < start + 20 * i)
          @(posedge clk);
        vio_queue_gather.push_back({6'd23, 7'(i % 64), 3'd5});
        vio_queue_scatter.push_back({6'd24, 7'(64 + i % 64), 3'd5});
        reports++;
      end
      probe_run(entry[1], due - 192, due + 400, 16, 0, visit_200, probes_200);
      cycles(2400);
    join
    stream_on = 0;
    while (vio_queue_gather.size() > 0 || vio_busy)
      @(posedge clk);
    drain();

    if (vio_accepted_count - reports_before != 120)
      fail($sformatf("%0d of 120 reports on a busy bank accepted, expected every one because %s",
                     vio_accepted_count - reports_before, "a full training queue only delays a report"));
    foreach (probes_200[i]) begin
      if (probes_200[i].accepted >= due + 32 && probes_200[i].hold != 0)
        late++;
      if (probes_200[i].accepted < due - 32 && probes_200[i].hold == 0)
        early++;
    end
    if (early > 0)
      fail($sformatf("probes of set 200 went free before cycle %0d, 32 cycles before its due time, %s", due - 32,
                     "because a visit is never early"));
    else if (late > 0 || visit_200 < 0)
      fail($sformatf("%0d probes of set 200 held from 32 to 400 cycles after its due time (first free %s), %s %s",
                     late, (visit_200 < 0) ? "none" : $sformatf("%0d cycles after it", visit_200 - due),
                     "with reports and lookups holding bank 5, expected none because", rule));
    expect_within_latency(stream_taken, "in gathers on a bank busy with reports and decay visits");

    // the port's cost, two cycles for each report and one for each visit to a set on bank 5
    for (longint set = 41; set <= 340; set++)
      if (set % 8 == 5)
        bank_visits++;
    if (stream_lost.size() > 2 * reports + bank_visits)
      fail($sformatf("%s lost %0d AGU cycles in 2,400, expected at most %0d, %s %s", "gathers on bank 5",
                     stream_lost.size(), 2 * reports + bank_visits, "two single cycles for each of the 120 reports and",
                     "one for each visit to a set on bank 5"));

    // set 540, 500 visits after set 40
    due = visit_40 + 8 * 500;
    probe_run(entry[2], due - 40, due + 40, 2, 1, visit_540, probes);
    if (visit_540 >= 0 && visit_540 == probes[0].accepted)
      fail($sformatf("set 540 was visited before cycle %0d, 40 cycles before its due time", visit_540));
    if (visit_540 < 0)
      probe_run(entry[2], due + 56, due + 1600, 16, 1, visit_540, probes);
    if (visit_540 < 0)
      fail($sformatf("no decay visit of set 540 up to 5,600 cycles after that of set 40, expected 4,000 +/- 32, %s",
                     "since late visits are made up"));
    else if (visit_540 < due - 32 || visit_540 > due + 32)
      fail($sformatf("decay visit of set 540 came %0d cycles after that of set 40, expected 4,000 +/- 32, %s",
                     visit_540 - visit_40, {"since late visits are made up and ", rule}));
    drain();
    $display("decay visits of sets 40, 200 and 540 in cycles %0d, %0d and %0d, %0d AGU cycles lost on bank 5", visit_40,
             visit_200, visit_540, stream_lost.size());
  endtask

  // After a core reset the entries are trained at threshold 7 with the walk stopped, and TUNE.decay is set to n.
  // visit is the acceptance of the first probe gather of entry[0], in set 40, that goes, else -1.
  task automatic find_set_40(int n, bit [15:0] entry[$], output longint visit);
    longint period = longint'(1) << n;
    apb_op op = new();
    tb_instr probes[$];
    @(negedge clk);
    core_reset_low();
    core_reset_high(0);
    wait_agu_ready();
    apb_write(TUNE, 32'h0000_0007);
    foreach (entry[i])
      report(entry[i], entry[i] ^ 16'h1e00);
    op.write = 1;
    op.addr = TUNE;
    op.wdata = 32'h0000_0007 | (n << 8);
    op.check = 1;
    apb_queue.push_back(op);
    while (!op.done)
      @(posedge clk);
    probe_run(entry[0], op.setup_cycle + period * 40, op.done_cycle + period * 41 + 40, 2, 1, visit, probes);
    if (visit < 0 || visit == probes[0].accepted) begin
      fail($sformatf("decay visit of set 40 at N = %0d not found between cycles %0d and %0d", n,
                     op.setup_cycle + period * 40, op.done_cycle + period * 41 + 40));
      visit = -1;
    end
  endtask

  // At N = 5 gathers keep S1 on bank 3 while the LSU sends reports as fast as lsu_vio_ready allows, each with its
  // gather PC on bank 0 and its scatter PC on bank 3. Each report's gather read starts at once and its scatter read
  // holds the walk for 16 cycles, so a visit to a set on bank 3 that lets the next report start ahead of it can wait
  // for as long as reports keep coming. A probe pair of set 43, counted from set 40's visit, must be held 40 cycles
  // before its due time and go 32 cycles after it.
  task automatic decay_behind_reports();
    bit [15:0] entry[$] = {16'h2c28, 16'h2c2b};
    string rule = "a visit can be late by up to 32 cycles when training or lookups hold the banks";
    bit flooding = 1;
    tb_instr early;
    tb_instr late;
    longint visit;
    longint due;
    find_set_40(5, entry, visit);
    if (visit < 0)
      return;
    due = visit + 32 * 3;
    stream_tag = 6'd35;
    stream_bank = 3'd3;
    stream_taken.delete();
    stream_on = 1;
    fork
      for (int i = 0; flooding; ) begin
        if (vio_queue_gather.size() < 2) begin
          vio_queue_gather.push_back({6'd36, 7'(i), 3'd0});
          vio_queue_scatter.push_back({6'd37, 7'(i + 64), 3'd3});
          i++;
        end
        @(posedge clk);
      end
      begin
        while (cycle + 1 < due - 40)
          @(posedge clk);
        early = probe_pair(entry[1], due - 40);
        while (cycle + 1 < due + 32)
          @(posedge clk);
        late = probe_pair(entry[1], due + 32);
        wait_presented(late);
        flooding = 0;
      end
    join
    stream_on = 0;
    while (vio_queue_gather.size() > 0 || vio_busy)
      @(posedge clk);
    drain();

    if (early.hold != 8'h01)
      fail($sformatf("probe of set 43 accepted %0d cycles before its due time at N = 5 held %b, expected %b, %s",
                     due - early.accepted, early.hold, 8'h01, "because a visit is never early"));
    if (late.hold != 8'h00)
      fail($sformatf("probe of set 43 accepted %0d cycles after its due time at N = 5 held %b, %s %s",
                     late.accepted - due, late.hold, "expected no held lane with reports holding bank 3 back to back because",
                     rule));
    expect_within_latency(stream_taken, "in gathers on bank 3 behind back-to-back reports");
  endtask

  task automatic store_set_step(tb_instr t);
    while (agu_queue.size() > 2)
      @(posedge clk);
    t.not_before = cycle + $urandom % 3;
    push(t);
  endtask

  task automatic test_review();
    tb_instr s;
    tb_instr g;
    tb_instr x;
    tb_instr h;
    tb_instr stream[$];
    tb_instr held[$];
    apb_write(TUNE, 32'h0000_0004);
    cycles(8);

    // finding 1: scatters only, commits ten cycles after issue, one per cycle
    for (int i = 0; i < 200; i++) begin
      s = make(1, {6'd9, 10'(i * 3)}, 8'hff);
      s.commit_delay = 10;
      s.strict = 1;
      stream.push_back(s);
      push(s);
    end
    wait_accepted(stream[199]);
    if (stream[199].accepted - stream[0].accepted != 199)
      fail($sformatf("200 scatters took %0d cycles", stream[199].accepted - stream[0].accepted + 1));
    drain();
    check_counters();

    // finding 1: a waited-on scatter is evicted, and its late commit matches nothing
    apb_write(CTRL, 32'h37);
    cycles(8);
    s = make(1, 16'h0a00, 8'hff);
    s.commit_hold = 1;
    g = make(0, 16'h0b00, 8'hff);
    set_lane(g, 0, granule_of(s, 0), 3);
    expect_hold(g, 8'h01);
    push(s);
    push(g);
    for (int i = 0; i < 8; i++)
      push(make(1, 16'h0c00 + 16'(i), 8'hff));
    wait_delivered(g);
    if (s.committed)
      fail("waited-on scatter committed before its eviction released the gather");
    check_counters();
    s.commit_hold = 0;
    drain();
    check_counters();

    // A commit accepted with the scatter that evicts its slot is matched in the eviction cycle, so it is not
    // counted as unmatched, and the slot then holds the new scatter.
    for (int i = 0; i < 6; i++) begin
      h = make(1, 16'h0c10 + 16'(i), 8'hff);
      h.commit_hold = 1;
      held.push_back(h);
      push(h);
    end
    wait_delivered(held[5]);
    cycles(4);
    x = make(1, 16'h0c20, 8'hff);
    g = make(0, 16'h0c21, 8'hff);
    set_lane(g, 3, granule_of(x, 3), 3);
    expect_hold(g, 8'h08);
    held[0].commit_hold = 0;
    push(x);
    push(g);
    wait_presented(g);
    if (held[0].committed_at != x.accepted)
      fail($sformatf("commit accepted in cycle %0d, evicting scatter in cycle %0d", held[0].committed_at, x.accepted));
    check_counters();
    foreach (held[i])
      held[i].commit_hold = 0;
    drain();
    check_counters();
    held.delete();

    // finding 2: a scatter held in each stage by issue back-pressure, whole granularity
    report(16'h0d01, 16'h0e02);
    cycles(30);
    apb_write(CTRL, 32'h57);
    cycles(8);
    for (int k = 0; k <= 6; k++) begin
      iss_force = 0;
      for (int i = 0; i < k; i++)
        push(make(0, 16'h0f00 + 16'(i), 8'hff));
      x = make(1, 16'h0e02, 8'hff);
      x.commit_hold = 1;
      expect_hold(x, 8'h00);
      push(x);
      g = make(0, 16'h0d01, 8'hff);
      expect_hold(g, 8'hff);
      push(g);
      cycles(24);
      iss_force = -1;
      wait_presented(g);
      cycles(6);
      apb_check(STATUS);
      x.commit_hold = 0;
      drain();
    end

    // finding 3: the waited-on scatter commits while the issue channel is stalled
    apb_write(CTRL, 32'h37);
    cycles(8);
    s = make(1, 16'h1000, 8'hff);
    s.commit_hold = 1;
    push(s);
    wait_delivered(s);
    iss_force = 0;
    g = make(0, 16'h1100, 8'hff);
    for (int l = 4; l < 8; l++)
      set_lane(g, l, granule_of(s, l), 2);
    expect_hold(g, 8'hf0);
    push(g);
    cycles(8);
    s.commit_hold = 0;
    cycles(9);
    iss_force = -1;
    drain();

    // finding 3: a full sequencer holds an instruction with held lanes in S4
    s = make(1, 16'h1200, 8'hff);
    s.commit_hold = 1;
    push(s);
    for (int i = 0; i < 32; i++) begin
      h = make(0, 16'h1300 + 16'(i), 8'hff);
      for (int l = 0; l < 8; l++)
        set_lane(h, l, granule_of(s, l), (i + l) % 4);
      expect_hold(h, 8'hff);
      held.push_back(h);
      push(h);
    end
    wait_presented(held[31]);
    cycles(4);
    x = make(0, 16'h1400, 8'hff);
    x.strict = 2;
    expect_hold(x, 8'h00);
    push(x);
    h = make(0, 16'h1500, 8'hff);
    set_lane(h, 6, granule_of(s, 6), 0);
    expect_hold(h, 8'h40);
    push(h);
    wait_presented(x);
    iss_ready_pct = 50;
    cycles(60);
    if (h.presented >= 0)
      fail("an instruction with a held lane was presented while the sequencer was full");
    apb_check(STATUS);
    s.commit_hold = 0;
    drain();
    iss_ready_pct = 100;

    // a squash of every sequencer entry but the oldest
    s = make(1, 16'h1210, 8'hff);
    s.commit_hold = 1;
    push(s);
    held.delete();
    for (int i = 0; i < 32; i++) begin
      h = make(0, 16'h1310 + 16'(i), 8'hff);
      for (int l = 0; l < 8; l++)
        set_lane(h, l, granule_of(s, l), l % 4);
      expect_hold(h, 8'hff);
      held.push_back(h);
      push(h);
    end
    wait_presented(held[31]);
    cycles(4);
    squash_wanted = 31;
    while (squash_wanted != 0 || squash_busy)
      @(posedge clk);
    if (held[0].squashed >= 0 || held[1].squashed < 0)
      fail("squash of the 31 youngest held gathers named the wrong range");
    cycles(10);
    s.commit_hold = 0;
    drain();

    // waits that end while the instruction queues behind a stalled issue channel, in every sequencer entry
    apb_write(CTRL, 32'h37);
    cycles(8);
    for (int k = 0; k < 31; k++) begin
      x = make(1, 16'h1220 + 16'(k), 8'hff);
      x.commit_hold = 1;
      push(x);
      s = make(1, 16'h1260 + 16'(k), 8'hff);
      s.commit_hold = 1;
      push(s);
      for (int i = 0; i <= k; i++) begin
        h = make(0, 16'h1320 + 16'(i), 8'hff);
        set_lane(h, i % 8, granule_of(s, (i + k) % 8), 3);
        expect_hold(h, 8'h1 << (i % 8));
        if (i == k) begin
          while (s.issued < 0 || (held.size() > 0 && held[0].issued < 0))
            @(posedge clk);
          iss_force = 0;
        end
        held.push_front(h);
        push(h);
      end
      g = make(0, 16'h1360 + 16'(k), 8'hff);
      set_lane(g, (k + 3) % 8, granule_of(x, (k + 5) % 8), k % 4);
      expect_hold(g, 8'h1 << ((k + 3) % 8));
      push(g);
      wait_presented(h);
      cycles(6);
      iss_force = 1;
      @(posedge clk);
      iss_force = 0;
      wait_presented(g);
      x.commit_hold = 0;
      cycles(12 + k % 3);
      iss_force = -1;
      wait_delivered(g);
      s.commit_hold = 0;
      drain();
      held.delete();
    end

    // finding 6: S3 held while training reads the same bank
    apb_write(CTRL, 32'h07);
    report(16'h1601, 16'h1702);
    cycles(30);
    s = make(1, 16'h1903, 8'hff);
    s.commit_hold = 1;
    push(s);
    wait_delivered(s);
    iss_force = 0;
    g = make(0, 16'h1601, 8'hff);
    set_lane(g, 1, granule_of(s, 1), 3);
    expect_hold(g, 8'h02);
    push(g);
    h = make(0, 16'h1a11, 8'hff);
    set_lane(h, 1, granule_of(s, 1), 3);
    expect_hold(h, 8'h00);
    push(h);
    x = make(0, 16'h1601, 8'hff);
    set_lane(x, 3, granule_of(s, 3), 3);
    expect_hold(x, 8'h08);
    push(x);
    x = make(0, 16'h1601, 8'hff);
    set_lane(x, 4, granule_of(s, 4), 3);
    expect_hold(x, 8'h10);
    push(x);
    cycles(12);
    report(16'h1b21, 16'h1c32);
    cycles(40);
    iss_force = -1;
    wait_presented(x);
    s.commit_hold = 0;
    drain();
    probe(16'h1b21, 8'h04);

    // finding 5: a spell in shift mode, then both resets bring back normal operation
    checks_on = 0;
    scan_en = 1;
    test_mode = 1;
    clk_half = 5.0;
    for (int i = 0; i < 200; i++) begin
      scan_in = 8'($urandom);
      @(negedge clk);
    end
    scan_en = 0;
    test_mode = 0;
    clk_half = period_ns / 2.0;
    cycles(4);
    #(0.2);
    core_reset_low();
    apb_reset_low();
    checks_on = 1;
    fork
      core_reset_high(0);
      apb_reset_high(0);
    join
    wait_agu_ready();
    apb_expect(CTRL, 32'h7);
    apb_expect(TUNE, 32'hc04);

    // with test_mode high the APB registers run on clk, and apb_clk is not needed
    apb_on_clk = 1;
    apb_reset_low();
    repeat (5) @(posedge apb_clk);
    test_mode = 1;
    cycles(8);
    apb_rst_n = 1;
    cycles(8);
    apb_clk_access(0, CTRL, 0, 32'h7);
    apb_clk_access(1, TUNE, 32'hc04, 0);
    apb_clk_access(0, TUNE, 0, 32'hc04);
    apb_clk_access(0, STATUS, 0, 32'h0);
    apb_reset_low();
    cycles(8);
    test_mode = 0;
    apb_reset_high(0);
    repeat (4) @(posedge apb_clk);
    apb_on_clk = 0;
    apb_expect(TUNE, 32'hc04);
    probe(16'h1601, 8'h00);
    check_counters();
  endtask

  // gathers whose only use is to move the tag sequence on
  task automatic advance_tags(bit [6:0] tag);
    drain();
    repeat (7'(tag - next_tag))
      push(make(0, 16'h2f00, 8'h01));
    drain();
  endtask

  // squash the instruction waiting on the AGU port while agu_ready is low, together with the youngest accepted ones
  task automatic squash_waiting(tb_instr w, int accepted, int delay);
    longint start = cycle;
    int low = 0;
    while (low < delay) begin
      @(posedge clk);
      low = (agu_current == w && !agu_ready) ? low + 1 : 0;
      if (cycle - start > 2000) begin
        fail($sformatf("rob %h never waited on the AGU port with agu_ready low", w.rob));
        return;
      end
    end
    squash_offer = 1;
    squash_wanted = accepted + 1;
    while (squash_wanted != 0 || squash_busy)
      @(posedge clk);
    if (w.accepted >= 0 || w.squashed < 0)
      fail($sformatf("rob %h was accepted before the squash that covers it", w.rob));
  endtask

  // the next instruction takes the first squashed tag; a gather on the lanes of the withdrawn scatter goes
  task automatic after_withdrawal(tb_instr w, tb_instr n, bit [15:0] pc);
    tb_instr g = make(0, pc, 8'hff);
    bit [6:0] first = squash_first;
    wait_presented(n);
    if (n.rob != first || n.squashed >= 0)
      fail($sformatf("rob %h after the squash from %h was squashed or did not take the first tag", n.rob, first));
    set_lane(g, 0, granule_of(w, 0), 3);
    set_lane(g, 1, granule_of(w, 1), 2);
    set_lane(g, 2, granule_of(n, 2), 1);
    expect_hold(g, 8'h04);
    push(g);
    wait_presented(g);
    apb_check(STATUS);
    n.commit_hold = 0;
    drain();
    apb_check(STATUS);
  endtask

  task automatic test_squash();
    tb_instr s;
    tb_instr g;
    tb_instr n;
    tb_instr a;
    tb_instr b;
    tb_instr w;
    tb_instr y;
    tb_instr older[$];
    tb_instr doomed[$];
    tb_instr kept[$];
    apb_write(TUNE, 32'h0000_0004);
    apb_write(CTRL, 32'h37);
    cycles(8);

    // a scatter in slot 0 and a gather held on it, squashed with no commit ever
    s = make(1, 16'h2000, 8'hff);
    s.commit_hold = 1;
    g = make(0, 16'h2100, 8'hff);
    set_lane(g, 3, granule_of(s, 3), 3);
    expect_hold(g, 8'h08);
    push(s);
    push(g);
    wait_presented(g);
    cycles(20);
    apb_check(STATUS);
    squash_wanted = 2;
    n = make(0, 16'h2200, 8'hff);
    set_lane(n, 3, granule_of(s, 3), 3);
    expect_hold(n, 8'h00);
    push(n);
    wait_presented(n);
    if (n.rob != s.rob)
      fail("the first instruction after the squash did not reuse the squashed tag");
    cycles(40);
    apb_check(STATUS);
    drain();
    apb_check(STATUS);
    check_counters();

    // squash of the instruction waiting on a stalled issue channel
    iss_force = 0;
    s = make(1, 16'h2300, 8'hff);
    push(s);
    g = make(0, 16'h2400, 8'hff);
    push(g);
    cycles(16);
    squash_wanted = 1;
    while (squash_wanted != 0 || squash_busy)
      @(posedge clk);
    cycles(3);
    iss_force = -1;
    drain();

    // queued replays of squashed gathers are dropped, older ones still arrive
    s = make(1, 16'h2500, 8'hff);
    s.commit_hold = 1;
    push(s);
    for (int i = 0; i < 6; i++) begin
      g = make(0, 16'h2600 + 16'(i), 8'hff);
      set_lane(g, i, granule_of(s, i), 3);
      expect_hold(g, 8'h1 << i);
      older.push_back(g);
      push(g);
    end
    wait_presented(older[5]);
    rpl_force = 0;
    cycles(4);
    s.commit_hold = 0;
    cycles(20);
    squash_wanted = 5;
    while (squash_wanted != 0 || squash_busy)
      @(posedge clk);
    cycles(4);
    rpl_force = -1;
    drain();

    // squash of a store-set record
    report(16'h2701, 16'h2802);
    cycles(30);
    report(16'h2701, 16'h2802);
    cycles(30);
    apb_write(CTRL, 32'h07);
    cycles(8);
    s = make(1, 16'h2900, 8'hff);
    s.commit_hold = 1;
    push(s);
    n = make(1, 16'h2802, 8'hff);
    push(n);
    wait_presented(n);
    squash_wanted = 1;
    while (squash_wanted != 0 || squash_busy)
      @(posedge clk);
    g = make(0, 16'h2701, 8'hff);
    expect_hold(g, 8'h00);
    push(g);
    wait_presented(g);
    s.commit_hold = 0;
    drain();

    // Finding 16: the squash of the younger scatter X clears the record of the set, although the older scatter Y of
    // the same set is still in the window. The gather then waits only on its address conflicts.
    y = make(1, 16'h2802, 8'hff);
    y.commit_hold = 1;
    push(y);
    n = make(1, 16'h2802, 8'hff);
    push(n);
    wait_presented(n);
    squash_wanted = 1;
    while (squash_wanted != 0 || squash_busy)
      @(posedge clk);
    if (n.squashed < 0 || y.squashed >= 0)
      fail("the squash did not take exactly the younger scatter of the set");
    g = make(0, 16'h2701, 8'hff);
    expect_hold(g, 8'h00);
    push(g);
    g = make(0, 16'h2701, 8'hff);
    set_lane(g, 4, granule_of(y, 4), 3);
    expect_hold(g, 8'hff);
    push(g);
    wait_presented(g);
    y.commit_hold = 0;
    drain();
    if (model.store_set_losses == 0)
      fail("the model did not see the store-set record lost to the squash");

    // squashes that wrap the tag range, and squashes of instructions still in the pipeline
    apb_write(CTRL, 32'h37);
    cycles(8);
    make_pools();
    advance_tags(7'd122);
    for (int round = 0; round < 12; round++) begin
      s = make(1, scatter_pcs[0], 8'hff);
      s.commit_hold = 1;
      push(s);
      for (int i = 0; i < 6; i++) begin
        g = make(($urandom % 2) == 1, gather_pcs[i], 8'hff);
        set_lane(g, i, granule_of(s, i), $urandom % 4);
        push(g);
      end
      cycles($urandom % 12);
      squash_wanted = 1 + $urandom % 7;
      while (squash_wanted != 0 || squash_busy)
        @(posedge clk);
      cycles($urandom % 10);
      s.commit_hold = 0;
      drain();
    end
    check_counters();
    apb_check(STATUS);

    // Finding 13: tags 120 to 123 survive and wait on their own scatters, and tags 124 to 3 are squashed, two
    // scatters and two held gathers on each side of the wrap.
    advance_tags(7'd120);
    a = make(1, 16'h2c00, 8'hff);
    a.commit_hold = 1;
    push(a);
    g = make(0, 16'h2c01, 8'hff);
    set_lane(g, 1, granule_of(a, 1), 3);
    expect_hold(g, 8'h02);
    kept.push_back(g);
    push(g);
    b = make(1, 16'h2c02, 8'hff);
    b.commit_hold = 1;
    push(b);
    g = make(0, 16'h2c03, 8'hff);
    set_lane(g, 2, granule_of(b, 2), 3);
    set_lane(g, 3, granule_of(a, 3), 0);
    expect_hold(g, 8'h0c);
    kept.push_back(g);
    push(g);
    for (int i = 0; i < 4; i++) begin
      s = make(1, 16'h2c10 + 16'(i), 8'hff);
      doomed.push_back(s);
      push(s);
      g = make(0, 16'h2c20 + 16'(i), 8'hff);
      set_lane(g, i, granule_of(i[0] ? b : a, i), i % 4);
      set_lane(g, 4 + i, granule_of(s, 4 + i), 3);
      expect_hold(g, 8'h11 << i);
      doomed.push_back(g);
      push(g);
    end
    wait_presented(g);
    cycles(10);
    squash_wanted = 8;
    while (squash_wanted != 0 || squash_busy)
      @(posedge clk);
    if (a.rob != 7'd120 || squash_first != 7'd124 || squash_last != 7'd3)
      fail($sformatf("wrap squash named %h to %h with the first survivor at %h", squash_first, squash_last, a.rob));
    foreach (doomed[i])
      if (doomed[i].squashed < 0)
        fail($sformatf("rob %h inside the wrapped range was not squashed", doomed[i].rob));
    foreach (kept[i])
      if (kept[i].squashed >= 0)
        fail($sformatf("rob %h before the wrapped range was squashed", kept[i].rob));
    n = make(0, 16'h2c30, 8'hff);
    set_lane(n, 5, granule_of(doomed[0], 5), 3);
    set_lane(n, 6, granule_of(a, 6), 3);
    expect_hold(n, 8'h40);
    push(n);
    g = make(0, 16'h2c31, 8'hff);
    set_lane(g, 7, granule_of(doomed[4], 7), 3);
    set_lane(g, 1, granule_of(b, 1), 2);
    expect_hold(g, 8'h02);
    push(g);
    s = make(1, 16'h2c32, 8'hff);
    push(s);
    wait_presented(s);
    if (n.rob != 7'd124 || g.rob != 7'd125)
      fail($sformatf("tags %h and %h after the wrapped squash, expected 124 and 125", n.rob, g.rob));
    apb_check(STATUS);
    a.commit_hold = 0;
    cycles(20);
    b.commit_hold = 0;
    drain();
    apb_check(STATUS);

    // finding 14: the instruction waiting on the AGU port is squashed during the sweep after a core reset
    core_reset_low();
    core_reset_high(0);
    next_tag = 7'd20;
    w = make(1, 16'h2d00, 8'hff);
    push(w);
    n = make(1, 16'h2d01, 8'hff);
    n.commit_hold = 1;
    push(n);
    squash_waiting(w, 0, 40);
    wait_agu_ready();
    apb_write(TUNE, 32'h0000_0004);
    apb_write(CTRL, 32'h37);
    cycles(8);
    after_withdrawal(w, n, 16'h2d02);

    // finding 14: behind a full sequencer, with the two youngest accepted instructions in the range
    s = make(1, 16'h2d10, 8'hff);
    s.commit_hold = 1;
    push(s);
    older.delete();
    for (int i = 0; i < 32; i++) begin
      g = make(0, 16'h2d20 + 16'(i), 8'hff);
      for (int l = 0; l < 8; l++)
        set_lane(g, l, granule_of(s, l), l % 4);
      older.push_back(g);
      push(g);
    end
    wait_presented(older[31]);
    for (int i = 0; i < 5; i++) begin
      g = make(0, 16'h2d40 + 16'(i), 8'hff);
      set_lane(g, i, granule_of(s, i), 3);
      push(g);
    end
    w = make(1, 16'h2d48, 8'hff);
    push(w);
    n = make(1, 16'h2d49, 8'hff);
    n.commit_hold = 1;
    push(n);
    squash_waiting(w, 2, 8);
    s.commit_hold = 0;
    after_withdrawal(w, n, 16'h2d4a);

    // finding 14: behind issue back-pressure, with nothing accepted in the range
    iss_force = 0;
    for (int i = 0; i < 7; i++)
      push(make(0, 16'h2d50 + 16'(i), 8'h0f));
    w = make(1, 16'h2d58, 8'hff);
    push(w);
    n = make(1, 16'h2d59, 8'hff);
    n.commit_hold = 1;
    push(n);
    squash_waiting(w, 0, 8);
    iss_force = -1;
    after_withdrawal(w, n, 16'h2d5a);

    // finding 14: during a flush sweep, with a held gather in the range
    s = make(1, 16'h2d60, 8'hff);
    s.commit_hold = 1;
    push(s);
    g = make(0, 16'h2d61, 8'hff);
    set_lane(g, 5, granule_of(s, 5), 3);
    expect_hold(g, 8'h20);
    push(g);
    wait_delivered(s);
    while (g.issued < 0)
      @(posedge clk);
    apb_write(FLUSH, 32'h1);
    w = make(1, 16'h2d68, 8'hff);
    push(w);
    n = make(1, 16'h2d69, 8'hff);
    n.commit_hold = 1;
    push(n);
    squash_waiting(w, 1, 30);
    if (g.squashed < 0)
      fail("the held gather before the withdrawn scatter was not squashed");
    s.commit_hold = 0;
    after_withdrawal(w, n, 16'h2d6a);
    check_counters();
  endtask

  task automatic test_reset_core();
    tb_instr s;
    tb_instr g;
    bit recorded;
    int served = 0;
    apb_write(TUNE, 32'h0000_0004);
    cycles(8);
    make_pools();
    keep_valids_in_reset = 1;
    for (int round = 0; round < 6; round++) begin
      traffic_on = 1;
      apb_write(CTRL, 32'h37 ^ 32'(round & 1) << 6);
      apb_write(COUNT0 + 12'h4, 32'h1234_0000 + round);
      fork
        random_traffic(60 + $urandom % 60, 60, 15);
        ready_phases(128);
      join

      // a gather with lane 3 held in the sequencer on a scatter that has not committed
      s = make(1, scatter_pcs[3], 8'hff);
      s.commit_hold = 1;
      push(s);
      g = make(0, gather_pcs[4], 8'hff);
      set_lane(g, 3, granule_of(s, 3), 3);
      push(g);
      while (g.issued < 0)
        @(posedge clk);

      // every sender has a request up when the reset falls
      vio_queue_gather.push_back(gather_pcs[0]);
      vio_queue_scatter.push_back(scatter_pcs[0]);
      push(make(0, gather_pcs[1], 8'hff));
      if (squash_wanted == 0)
        squash_wanted = 1;
      cycles(2);
      @(posedge clk);
      if (round == 0)
        #(0.02);
      else
        #($urandom_range(20, 1200) / 1000.0);
      core_reset_low();
      begin
        apb_op op = new();
        op.addr = CTRL;
        op.check = 1;
        while (apb_current != null || apb_queue.size() > 0)
          @(posedge apb_clk or posedge clk);
        apb_queue.push_back(op);
      end
      core_reset_high(1);
      traffic_on = 0;
      wait_agu_ready();
      iss_ready_pct = 100;
      rpl_ready_pct = 100;
      apb_expect(CTRL, 32'h7);
      apb_expect(COUNT0 + 12'h4, 32'h0);

      // the tags in flight at the reset come back on the AGU port at once
      while (reset_tags.size() > 0 && agu_queue.size() < 160)
        push(random_instr());
      drain();
      if (reset_tags.size() != 0)
        fail($sformatf("%0d tags in flight at the core reset were not handed out again", reset_tags.size()));
      recorded = 0;
      foreach (stale[i])
        if (stale[i] == g && stale_due[i][3])
          recorded = 1;
      if (g.squashed < 0 && !recorded)
        fail($sformatf("held lane 3 of rob %h was not recorded as due at the core reset", g.rob));
    end

    // the core reset falls in each cycle of an APB access
    for (int position = 0; position < 9; position++) begin
      apb_op op = new();
      op.write = position[0];
      op.addr = position[0] ? COUNT0 + 12'h8 : CTRL;
      op.wdata = 32'h55;
      op.check = 1;
      apb_queue.push_back(op);
      @(posedge apb_clk);
      repeat (position) @(posedge apb_clk);
      #($urandom_range(200, 9800) / 1000.0);
      core_reset_low();
      core_reset_high(0);
      while (!op.done)
        @(posedge apb_clk);
      wait_agu_ready();
      apb_expect(COUNT0 + 12'h8, 32'h0);
      apb_expect(CTRL, 32'h7);
    end
    keep_valids_in_reset = 0;

    // A core reset of two clk edges, shorter than its minimum, falls in each cycle of a CTRL read's request. The
    // APB side may miss it, and the read must still complete, served before or after the reset.
    for (int position = 0; position < 24; position++) begin
      apb_op op = new();
      apb_write(CTRL, 32'h37);
      op.addr = CTRL;
      apb_queue.push_back(op);
      while (apb_current != op || apb_cycle < op.setup_apb) begin
        @(posedge apb_clk);
        #(0.1);
      end
      #(0.2 + 1.25 * position);
      rst_n = 0;
      repeat (2) @(posedge clk);
      #(0.3);
      rst_n = 1;
      while (!op.done)
        @(posedge apb_clk);
      if (!op.error && op.rdata != 32'h37 && op.rdata != 32'h7)
        fail($sformatf("read of CTRL across a short core reset gave %h", op.rdata));
      if (!op.error)
        served++;
      wait_agu_ready();
      apb_expect(CTRL, 32'h7);
    end
    $display("reads served across a short core reset: %0d of 24", served);
  endtask

  task automatic test_reset_apb();
    apb_write(TUNE, 32'h0000_0004);
    apb_write(CTRL, 32'h37);
    cycles(8);
    make_pools();
    traffic_on = 1;
    fork
      random_traffic(100000, 0, 0);
      begin
        for (int position = 0; position < 10; position++)
          for (int kind = 0; kind < 3; kind++) begin
            apb_op op = new();
            apb_op after = new();
            bit [11:0] addr = (kind == 0) ? COUNT0 + 12'h1c : (kind == 1) ? TUNE : CTRL;
            op.write = kind != 2 || position[0];
            op.addr = addr;
            op.wdata = (kind == 0) ? 32'h0bad_0000 + position : (kind == 1) ? 32'h3 + position[0] : 32'h37;
            op.check = 1;
            after.addr = addr;
            after.check = 1;
            apb_queue.push_back(op);
            @(posedge apb_clk);
            repeat (position) @(posedge apb_clk);
            #($urandom_range(200, 9800) / 1000.0);
            apb_reset_low();
            apb_queue.push_back(after);
            apb_reset_high(1);
            while (!after.done)
              @(posedge apb_clk);
            if (after.error)
              fail($sformatf("first access after the APB reset ended with an error (position %0d)", position));
            if (kind == 1)
              apb_write(TUNE, 32'h0000_0004);
            if (kind == 2)
              apb_write(CTRL, 32'h37);
          end
        traffic_on = 0;
      end
    join
    drain();
    check_counters();
  endtask

  task automatic test_reset_both();
    make_pools();
    keep_valids_in_reset = 1;
    for (int round = 0; round < 4; round++) begin
      apb_write(TUNE, 32'h0000_0004 | 32'($urandom % 3) << 8);
      apb_write(CTRL, 32'h07 | 32'($urandom % 4) << 5 | 32'($urandom % 2) << 4);
      apb_write(COUNT0 + 12'h14, $urandom);
      traffic_on = 1;
      fork
        random_traffic(40 + $urandom % 100, 80, 20);
        ready_phases(64 + $urandom % 192);
      join
      vio_queue_gather.push_back(gather_pcs[2]);
      vio_queue_scatter.push_back(scatter_pcs[1]);
      push(make(1, scatter_pcs[2], 8'hff));
      begin
        apb_op op = new();
        op.addr = STATUS;
        op.check = 1;
        apb_queue.push_back(op);
      end
      cycles($urandom % 5);
      #($urandom_range(10, 1200) / 1000.0);
      if (round[0]) begin
        core_reset_low();
        #($urandom_range(0, 3000) / 1000.0);
        apb_reset_low();
      end else begin
        apb_reset_low();
        #($urandom_range(0, 3000) / 1000.0);
        core_reset_low();
      end
      traffic_on = 0;
      begin
        apb_op op = new();
        op.addr = CTRL;
        op.check = 1;
        apb_queue.push_back(op);
      end
      fork
        core_reset_high(0);
        apb_reset_high(1);
      join
      wait_agu_ready();
      iss_ready_pct = 100;
      rpl_ready_pct = 100;
      apb_expect(CTRL, 32'h7);
      apb_expect(TUNE, 32'hc04);
      apb_expect(COUNT0 + 12'h14, 32'h0);
      drain();
    end
    keep_valids_in_reset = 0;
    apb_write(TUNE, 32'h0000_0004);
    probe(gather_pcs[0], 8'h00);
    check_counters();
  endtask

  // Gathers wait on one of the three newest held scatters, which are released one at a time. The sequencer stays
  // full and reuses its entries in a shuffled order, and each release makes a batch of entries releasable at once.
  task automatic age_shuffle(int count);
    tb_instr keys[$];
    int made = 0;
    apb_write(CTRL, 32'h37);
    cycles(8);
    for (int i = 0; i < 4; i++) begin
      tb_instr k = make(1, 16'h7000 + 16'(i), 8'hff);
      k.commit_hold = 1;
      keys.push_back(k);
      push(k);
    end
    fork
      while (made < count) begin
        tb_instr key;
        tb_instr g = make(0, 16'h7100 + 16'(made % 64), 8'hff);
        while (agu_queue.size() > 2)
          @(posedge clk);
        key = keys[keys.size() - 1 - $urandom % 3];
        for (int l = 0; l < 8; l++)
          set_lane(g, l, granule_of(key, l), $urandom % 4);
        push(g);
        made++;
        if (($urandom % 300) == 0 && squash_wanted == 0)
          squash_wanted = 1 + $urandom % 8;
      end
      while (made < count) begin
        tb_instr k = make(1, 16'h7000 + 16'(made % 64), 8'hff);
        cycles(12 + $urandom % 8);
        keys[0].commit_hold = 0;
        void'(keys.pop_front());
        k.commit_hold = 1;
        keys.push_back(k);
        push(k);
      end
    join
    foreach (keys[i])
      keys[i].commit_hold = 0;
    drain();
  endtask

  task automatic test_random();
    int count = 3000;
    int squash_every = 250;
    int shuffle_count;
    bit stress = 0;
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("stress=%d", stress));
    shuffle_count = stress ? 5000 : 2000;
    void'($value$plusargs("shuffle=%d", shuffle_count));
    apb_write(TUNE, 32'h0000_0004);
    cycles(8);
    make_pools();
    scatter_pct = 30 + $urandom % 40;
    conflict_pct = 10 + $urandom % 20;
    commit_max = 10 + $urandom % 40;
    // stress keeps most sequencer entries busy: long commit latency, many conflicts and squashes
    if (stress) begin
      scatter_pct = 50;
      conflict_pct = 60;
      commit_max = 120;
      squash_every = 60;
    end
    // even seeds and the stress run let the sequencer fill up
    offer_limit = (stress || !seed[0]) ? 0 : 24;
    traffic_on = 1;
    fork
      begin
        random_traffic(count, squash_every, 40);
        traffic_on = 0;
      end
      ready_phases(100000);
      begin
        while (traffic_on) begin
          repeat (20 + $urandom % 40) @(posedge apb_clk);
          case ($urandom % 6)
            0: apb_write(CTRL, 32'h07 | 32'($urandom % 4) << 5 | 32'($urandom % 2) << 4);
            1: apb_check(STATUS);
            default: apb_check(COUNT0 + 12'(4 * ($urandom % 8)));
          endcase
        end
      end
    join
    drain();
    apb_check(STATUS);
    check_counters();
    if (stress || !seed[0]) begin
      age_shuffle(shuffle_count);
      apb_check(STATUS);
      check_counters();
    end
  endtask

  initial begin
    case (test)
      "workload", "latency", "apb", "train", "review", "squash", "reset_core", "reset_apb", "reset_both", "random": ;
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
    if (test != "apb")
      start();
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "apb": test_apb();
      "train": test_train();
      "review": test_review();
      "squash": test_squash();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "random": test_random();
      default: ;
    endcase
    drain(1);
    if (!model.settled())
      fail("reference model still has unchecked events");
    $display("cycles %0d, instructions %0d, errors %0d", cycle, next_seq - 1, errors);
    $display("model checked %0d verdicts (%0d with more than one allowed outcome) and %0d replays",
             model.verdicts_checked, model.verdicts_loose, model.replays_checked);
    $display("store-set records lost to a squash (older scatter of the set in the window): %0d, %0d more possible",
             model.store_set_losses, model.store_set_losses_maybe);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    while (cycle < watchdog_cycles)
      @(posedge clk or posedge apb_clk);
    $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test);
    $finish;
  end

endmodule
