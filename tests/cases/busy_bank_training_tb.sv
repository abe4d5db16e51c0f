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

  function automatic void drive_agu();
    tb_instr t;
    bit [6:0] rob;
    if (agu_current != null)
      return;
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
    busy_bank_report();
    decay_after_reset();
    $display("FIGURE verdict_latency_cycles %0d", max_latency);
    if (max_latency > 6)
      fail($sformatf("verdict latency %0d cycles", max_latency));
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

  // Back-to-back gathers on bank 5 keep S1 on that bank, so each of the two reads of a report on bank 5 waits 16
  // cycles and then takes one lookup cycle from the AGU port.
  task automatic busy_bank_report();
    tb_instr stream[$];
    tb_instr s;
    int stolen;
    apb_write(CTRL, 32'h07);
    cycles(8);
    s = make(1, {6'd8, 7'd3, 3'd5}, 8'hff);
    s.commit_hold = 1;
    push(s);
    for (int i = 0; i < 64; i++) begin
      tb_instr g = make(0, {6'd5, 7'(i), 3'd5}, 8'hff);
      if (i >= 20 && i <= 50 && i % 2 == 0) begin
        g = make(0, {6'd6, 7'd1, 3'd5}, 8'hff);
        set_lane(g, 2, granule_of(s, 5), 0);
      end
      stream.push_back(g);
      push(g);
    end
    wait_accepted(stream[0]);
    report({6'd6, 7'd1, 3'd5}, {6'd7, 7'd2, 3'd5});
    wait_accepted(stream[63]);
    stolen = stream[63].accepted - stream[0].accepted - 63;
    $display("stolen %0d report %0d first %0d", stolen, last_vio_accept, stream[0].accepted);
    foreach (stream[i]) if (i > 0 && stream[i].accepted != stream[i-1].accepted + 1) $display("gap before %0d at %0d", i, stream[i].accepted);
    wait_presented(stream[63]);
    foreach (stream[i]) if (stream[i].pc == {6'd6, 7'd1, 3'd5}) $display("probe acc %0d (+%0d) hold %b", stream[i].accepted, stream[i].accepted - last_vio_accept, stream[i].hold);
    s.commit_hold = 0;
    drain();
    apb_write(CTRL, 32'h37);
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
