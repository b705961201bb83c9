`timescale 1ns/1ps

`ifndef GFI_LANES
`define GFI_LANES 1
`endif

module gfi_partition_tb;

`include "gfi_tb_common.svh"

  localparam int RESET_CYCLES = 32;
  localparam int GROUP_LIMIT = 300000;
  localparam longint RUN_LIMIT = 3000000;

  // request handshake to the response presented at the client port, no contention
  localparam int HALO_NOMINAL = 6;

  // server request handshake to response word 0 seen at the port, idle server
  localparam int SERVER_BUDGET = 4;

  // engine cycles of an update group at one lane, from the reference model (Yachats-GFI Specification, Cycle
  // budget per link); the bench sees them from the last momentum taken to the first result valid, which adds
  // the engine start and the drain's first bank read
  localparam int UPDATE_ENGINE_CYCLES = 15618;
  localparam int UPDATE_PORT_CYCLES = 16;

  localparam int LEGAL = 0;
  localparam int DROP = 1;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic stream_in_valid = 1'b0;
  wire stream_in_ready;
  logic [255:0] stream_in_data = '0;
  wire stream_out_valid;
  logic stream_out_ready = 1'b0;
  wire [255:0] stream_out_data;

  wire halo_req_out_valid;
  logic halo_req_out_ready = 1'b0;
  wire [2:0] halo_req_out_dest;
  wire [1:0] halo_req_out_tag;
  wire [8:0] halo_req_out_addr;
  logic halo_req_in_valid = 1'b0;
  wire halo_req_in_ready;
  logic [2:0] halo_req_in_src = '0;
  logic [1:0] halo_req_in_tag = '0;
  logic [8:0] halo_req_in_addr = '0;
  wire halo_rsp_out_valid;
  logic halo_rsp_out_ready = 1'b0;
  wire [2:0] halo_rsp_out_dest;
  wire [1:0] halo_rsp_out_tag;
  wire halo_rsp_out_last;
  wire [127:0] halo_rsp_out_data;
  logic halo_rsp_in_valid = 1'b0;
  wire halo_rsp_in_ready;
  logic [1:0] halo_rsp_in_tag = '0;
  logic halo_rsp_in_last = 1'b0;
  logic [127:0] halo_rsp_in_data = '0;

  logic [2:0] seq_partition_id = '0;
  logic [7:0] seq_grid = 8'h45;
  logic [23:0] seq_eps = '0;
  logic [23:0] seq_c0 = '0;
  logic [23:0] seq_c1 = '0;
  logic seq_sweep_active = 1'b0;
  logic seq_cmd_valid = 1'b0;
  logic seq_cmd_kind = 1'b0;
  logic seq_cmd_parity = 1'b0;
  logic [1:0] seq_cmd_group = '0;
  wire seq_group_done;
  wire seq_drop;

  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  gfi_partition dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .stream_in_valid(stream_in_valid),
    .stream_in_ready(stream_in_ready),
    .stream_in_data(stream_in_data),
    .stream_out_valid(stream_out_valid),
    .stream_out_ready(stream_out_ready),
    .stream_out_data(stream_out_data),
    .halo_req_out_valid(halo_req_out_valid),
    .halo_req_out_ready(halo_req_out_ready),
    .halo_req_out_dest(halo_req_out_dest),
    .halo_req_out_tag(halo_req_out_tag),
    .halo_req_out_addr(halo_req_out_addr),
    .halo_req_in_valid(halo_req_in_valid),
    .halo_req_in_ready(halo_req_in_ready),
    .halo_req_in_src(halo_req_in_src),
    .halo_req_in_tag(halo_req_in_tag),
    .halo_req_in_addr(halo_req_in_addr),
    .halo_rsp_out_valid(halo_rsp_out_valid),
    .halo_rsp_out_ready(halo_rsp_out_ready),
    .halo_rsp_out_dest(halo_rsp_out_dest),
    .halo_rsp_out_tag(halo_rsp_out_tag),
    .halo_rsp_out_last(halo_rsp_out_last),
    .halo_rsp_out_data(halo_rsp_out_data),
    .halo_rsp_in_valid(halo_rsp_in_valid),
    .halo_rsp_in_ready(halo_rsp_in_ready),
    .halo_rsp_in_tag(halo_rsp_in_tag),
    .halo_rsp_in_last(halo_rsp_in_last),
    .halo_rsp_in_data(halo_rsp_in_data),
    .seq_partition_id(seq_partition_id),
    .seq_grid(seq_grid),
    .seq_eps(seq_eps),
    .seq_c0(seq_c0),
    .seq_c1(seq_c1),
    .seq_sweep_active(seq_sweep_active),
    .seq_cmd_valid(seq_cmd_valid),
    .seq_cmd_kind(seq_cmd_kind),
    .seq_cmd_parity(seq_cmd_parity),
    .seq_cmd_group(seq_cmd_group),
    .seq_group_done(seq_group_done),
    .seq_drop(seq_drop),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;
  real high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // traffic settings, changed by the test sequence
  int pid = 0;
  int in_gap_pct = 0;
  int out_ready_pct = 100;
  int req_ready_pct = 100;
  int rsp_lat_min = HALO_NOMINAL;
  int rsp_lat_max = HALO_NOMINAL;
  int rsp_gap_pct = 0;
  bit rsp_any_order = 1'b0;
  int rsp_slow_pct = 0;
  bit srv_bursty = 1'b0;
  bit srv_stalled = 1'b0;
  bit srv_trace = 1'b0;
  int srv_hold_left = 0;
  bit srv_valid_seen = 1'b0;
  int srv_rate_pct = 0;
  bit srv_mirror = 1'b0;
  int srv_ready_pct = 100;
  int barrier_max = 0;
  bit shuffle = 1'b0;
  bit prequeue = 1'b1;
  bit illegal_beats = 1'b0;
  bit early_group0 = 1'b0;
  bit check_server_latency = 1'b1;

  // sequencer state
  longint cycle = 0;
  int reset_left = RESET_CYCLES;
  bit sweep_on = 1'b0;
  bit sweep_abort = 1'b0;
  bit cmd_req = 1'b0;
  bit cmd_req_kind;
  bit cmd_req_parity;
  int cmd_req_group;
  int cmd_count = 0;
  bit cmd_since_reset = 1'b0;
  longint cmd_cycle = 0;
  bit group_running = 1'b0;
  longint done_cycle = 0;
  int cur_k = 0;
  int cur_g = 0;
  bit cur_kind = 1'b0;
  bit banks_known = 1'b0;
  int resets_seen = 0;

  // stream in
  typedef struct packed {
    logic [255:0] data;
    int cls;
    int need;
  } item_t;

  item_t in_q[$];
  int legal_taken = 0;
  int drops_expected = 0;
  int drops_seen = 0;
  int moms_taken_group = 0;
  longint load_done_cycle = 0;
  longint first_out_cycle = 0;

  // stream out
  bit out_open = 1'b0;
  int out_n = 0;

  // halo client side: responses owed to the partition
  typedef struct packed {
    logic [2:0] dest;
    logic [1:0] tag;
    logic [8:0] addr;
    longint due;
  } hreq_t;

  hreq_t hpend[$];
  bit [3:0] tag_busy = '0;
  longint last_req_cycle = -10;
  bit rsp_sending = 1'b0;
  hreq_t rsp_cur;
  int client_requests = 0;
  int client_requests_group = 0;
  int max_outstanding = 0;

  // halo server side: requests into the partition
  typedef struct packed {
    logic [2:0] src;
    logic [1:0] tag;
    logic [8:0] addr;
    longint due;
    bit got0;
    bit idle_at_issue;
  } sreq_t;

  sreq_t srv_pend[$];
  sreq_t srv_out[$];
  sreq_t srv_cur;
  bit srv_on = 1'b0;
  bit [31:0] srv_key_busy = '0;
  int server_requests = 0;
  int server_latency_max = 0;
  bit word0_last_edge = 1'b0;

  // figures
  longint force_cycles = 0;
  longint update_cycles = 0;
  int force_groups = 0;
  int update_groups = 0;

  function automatic int key_of(logic [2:0] src, logic [1:0] tag);
    return {src, tag};
  endfunction

  task automatic in_accept(item_t it);
    if (it.cls == DROP) begin
      drops_expected++;
    end else begin
      legal_taken++;
      if (cmd_count < it.need || cmd_count == it.need && cycle <= cmd_cycle)
        bench_fail($sformatf("held beat taken before the cycle after its command: %s", beat_text(it.data)));
      if (hdr_kind(it.data) == 2'd0) begin
        moms_taken_group++;
        if (moms_taken_group == 64)
          load_done_cycle = cycle;
      end
    end
  endtask

  task automatic check_out_beat();
    int idx;
    if (!out_open || out_n >= 64)
      bench_fail($sformatf("unexpected out beat %s", beat_text(stream_out_data)));
    idx = beat_index(cur_k, cur_g, pid, out_n);
    if (stream_out_data !== expect_out[idx])
      bench_fail($sformatf("sweep %0d group %0d out beat %0d\n  got      %s\n  expected %s", cur_k, cur_g, out_n,
                           beat_text(stream_out_data), beat_text(expect_out[idx])));
    out_n++;
  endtask

  task automatic take_client_request();
    hreq_t r;
    int lat;
    if (!sweep_on || cur_kind != 1'b0 || !group_running || moms_taken_group != 64 || out_n != 0)
      bench_fail($sformatf("halo request outside COMPUTE of a force group: dest %0d addr %03h", halo_req_out_dest,
                           halo_req_out_addr));
    if (int'(halo_req_out_dest) == pid)
      bench_fail("halo request to the partition itself");
    if (tag_busy[halo_req_out_tag])
      bench_fail($sformatf("halo request reuses tag %0d before its response", halo_req_out_tag));
    if (cycle - last_req_cycle < 2)
      bench_fail("halo requests in consecutive cycles");
    tag_busy[halo_req_out_tag] = 1'b1;
    last_req_cycle = cycle;
    lat = rsp_lat_min + rand_below(rsp_lat_max - rsp_lat_min + 1);
    if (chance(rsp_slow_pct))
      lat = lat + 150 + rand_below(250);
    r.dest = halo_req_out_dest;
    r.tag = halo_req_out_tag;
    r.addr = halo_req_out_addr;
    r.due = cycle + longint'(lat);
    hpend.push_back(r);
    client_requests++;
    client_requests_group++;
    if ($countones(tag_busy) > max_outstanding)
      max_outstanding = $countones(tag_busy);
    if (srv_mirror && srv_on) begin
      sreq_t s;
      s.src = 3'(rand_below(8));
      s.tag = '0;
      s.addr = {halo_req_out_addr[8:7], 7'(rand_below(128))};
      s.due = cycle + longint'(rand_below(12));
      s.got0 = 1'b0;
      s.idle_at_issue = 1'b0;
      srv_pend.push_back(s);
    end
  endtask

  function automatic int pick_response();
    int best;
    int count;
    best = -1;
    count = 0;
    foreach (hpend[i]) begin
      if (hpend[i].due <= cycle) begin
        if (rsp_any_order) begin
          count++;
          if (rand_below(count) == 0)
            best = i;
        end else if (best < 0 || hpend[i].due < hpend[best].due) begin
          best = i;
        end
      end
    end
    return best;
  endfunction

  function automatic logic [127:0] lattice_word(int p, logic [8:0] addr, int word);
    return lattice[word_index(p, int'(addr[8:7]), 2*int'(addr[6:0]) + word)];
  endfunction

  task automatic check_server_response();
    sreq_t e;
    logic [127:0] want;
    int word;
    int lat;
    if (srv_out.size() == 0)
      bench_fail("halo server response with no request");
    e = srv_out[0];
    if (halo_rsp_out_dest != e.src || halo_rsp_out_tag != e.tag)
      bench_fail($sformatf("halo server answered dest %0d tag %0d, oldest request is src %0d tag %0d",
                           halo_rsp_out_dest, halo_rsp_out_tag, e.src, e.tag));
    word = e.got0 ? 1 : 0;
    if (halo_rsp_out_last != e.got0)
      bench_fail($sformatf("halo server word %0d has last %0d", word, halo_rsp_out_last));
    want = lattice_word(pid, e.addr, word);
    if (banks_known && halo_rsp_out_data[107:0] !== want[107:0])
      bench_fail($sformatf("halo server mu %0d site %0d word %0d: got %027h expected %027h", e.addr[8:7],
                           e.addr[6:0], word, halo_rsp_out_data[107:0], want[107:0]));
    if (word == 0) begin
      srv_out[0].got0 = 1'b1;
    end else begin
      srv_key_busy[key_of(e.src, e.tag)] = 1'b0;
      void'(srv_out.pop_front());
    end
  endtask

  // latency of word 0 from a request that found the server idle
  task automatic note_server_valid();
    int lat;
    if (srv_out.size() == 0 || srv_out[0].got0 || !srv_out[0].idle_at_issue)
      return;
    lat = int'(cycle - srv_out[0].due);
    srv_out[0].idle_at_issue = 1'b0;
    if (lat > server_latency_max)
      server_latency_max = lat;
    if (lat > SERVER_BUDGET && check_server_latency)
      bench_fail($sformatf("halo server word 0 after %0d cycles from an idle server, budget %0d", lat, SERVER_BUDGET));
  endtask

  task automatic flush_models();
    in_q.delete();
    hpend.delete();
    srv_pend.delete();
    srv_out.delete();
    tag_busy = '0;
    srv_key_busy = '0;
    rsp_sending = 1'b0;
    sweep_on = 1'b0;
    srv_on = 1'b0;
    cmd_req = 1'b0;
    cmd_since_reset = 1'b0;
    group_running = 1'b0;
    out_open = 1'b0;
    word0_last_edge = 1'b0;
  endtask

  // everything that drives the partition, on the rising edge
  always @(posedge core_clk) begin
    bit rst_next;
    bit took;
    int pick;

    cycle = cycle + 1;
    if (cycle > RUN_LIMIT)
      bench_fail("watchdog: run limit reached");

    if (reset_left > 0) begin
      reset_left--;
      rst_next = 1'b0;
    end else begin
      rst_next = 1'b1;
    end

    // monitors, on values sampled at this edge
    if (core_rst_n) begin
      if (seq_drop)
        drops_seen++;
      if (stream_out_valid && stream_out_ready)
        check_out_beat();
      if (stream_out_valid && group_running && first_out_cycle == 0)
        first_out_cycle = cycle;
      if (halo_req_out_valid && halo_req_out_ready)
        take_client_request();
      if (halo_rsp_out_valid && !word0_last_edge)
        note_server_valid();
      if (word0_last_edge && !(halo_rsp_out_valid && halo_rsp_out_last))
        bench_fail("halo server word 1 does not follow word 0");
      word0_last_edge = 1'b0;
      if (halo_rsp_out_valid && halo_rsp_out_ready) begin
        word0_last_edge = !halo_rsp_out_last;
        check_server_response();
      end
      if (seq_group_done && !cmd_since_reset)
        bench_fail("group done without a command since reset");
      if (seq_group_done && group_running && cycle > cmd_cycle + 1) begin
        group_running = 1'b0;
        done_cycle = cycle;
        out_open = 1'b0;
        if (out_n != 64)
          bench_fail($sformatf("group done after %0d of 64 out beats", out_n));
        if (tag_busy != '0)
          bench_fail($sformatf("group done with halo responses outstanding (tags %b)", tag_busy));
      end
    end

    core_rst_n <= rst_next;

    // stream in
    took = core_rst_n && stream_in_valid && stream_in_ready;
    if (took) begin
      in_accept(in_q[0]);
      void'(in_q.pop_front());
    end
    if (!rst_next) begin
      stream_in_valid <= 1'b0;
    end else if (!stream_in_valid || took) begin
      if (in_q.size() > 0 && (!core_rst_n || !chance(in_gap_pct))) begin
        stream_in_valid <= 1'b1;
        stream_in_data <= in_q[0].data;
      end else begin
        stream_in_valid <= 1'b0;
      end
    end

    // stream out ready
    stream_out_ready <= chance(out_ready_pct);

    // halo responses to the partition, both words back to back
    took = core_rst_n && halo_rsp_in_valid && halo_rsp_in_ready;
    if (took && halo_rsp_in_last) begin
      tag_busy[rsp_cur.tag] = 1'b0;
      rsp_sending = 1'b0;
    end
    if (!rst_next) begin
      halo_rsp_in_valid <= 1'b0;
      rsp_sending = 1'b0;
    end else if (took && !halo_rsp_in_last) begin
      halo_rsp_in_last <= 1'b1;
      halo_rsp_in_data <= lattice_word(int'(rsp_cur.dest), rsp_cur.addr, 1);
    end else if (!rsp_sending) begin
      pick = -1;
      if (!chance(rsp_gap_pct))
        pick = pick_response();
      if (pick >= 0) begin
        rsp_cur = hpend[pick];
        hpend.delete(pick);
        rsp_sending = 1'b1;
        halo_rsp_in_valid <= 1'b1;
        halo_rsp_in_tag <= rsp_cur.tag;
        halo_rsp_in_last <= 1'b0;
        halo_rsp_in_data <= lattice_word(int'(rsp_cur.dest), rsp_cur.addr, 0);
      end else begin
        halo_rsp_in_valid <= 1'b0;
      end
    end
    halo_req_out_ready <= chance(req_ready_pct);

    // halo requests into the server
    took = core_rst_n && halo_req_in_valid && halo_req_in_ready;
    if (took) begin
      srv_cur.due = cycle;
      srv_cur.idle_at_issue = (srv_out.size() == 0) && srv_ready_pct == 100 && sweep_on && !cur_kind;
      srv_out.push_back(srv_cur);
      server_requests++;
    end
    if (!rst_next) begin
      halo_req_in_valid <= 1'b0;
    end else if (!halo_req_in_valid || took) begin
      bit go;
      go = 1'b0;
      if (srv_pend.size() > 0 && srv_pend[0].due <= cycle) begin
        srv_cur = srv_pend[0];
        go = 1'b1;
      end else if (srv_on && srv_rate_pct > 0 && chance(srv_rate_pct)) begin
        srv_cur.src = 3'(rand_below(8));
        srv_cur.addr = 9'(rand_below(512));
        go = 1'b1;
      end
      if (go) begin
        int tries;
        tries = 0;
        srv_cur.tag = 2'(rand_below(4));
        while (srv_key_busy[key_of(srv_cur.src, srv_cur.tag)] && tries < 32) begin
          srv_cur.src = 3'(rand_below(8));
          srv_cur.tag = 2'(rand_below(4));
          tries++;
        end
        if (srv_key_busy[key_of(srv_cur.src, srv_cur.tag)])
          go = 1'b0;
      end
      if (go) begin
        if (srv_pend.size() > 0 && srv_pend[0].due <= cycle)
          void'(srv_pend.pop_front());
        srv_cur.got0 = 1'b0;
        srv_key_busy[key_of(srv_cur.src, srv_cur.tag)] = 1'b1;
        halo_req_in_valid <= 1'b1;
        halo_req_in_src <= srv_cur.src;
        halo_req_in_tag <= srv_cur.tag;
        halo_req_in_addr <= srv_cur.addr;
      end else begin
        halo_req_in_valid <= 1'b0;
      end
    end
    if (srv_bursty && chance(3))
      srv_stalled = !srv_stalled;

    // the halo protocol model's failing traces: requests from several sources in consecutive cycles
    // while the response register is held just as word 0 appears and local reads go on
    if (srv_trace && srv_on && srv_pend.size() == 0 && chance(1))
      for (int i = 0; i < 3; i++) begin
        sreq_t b;
        b.src = 3'(rand_below(8));
        b.tag = '0;
        b.addr = 9'(rand_below(512));
        b.due = cycle + longint'(i);
        b.got0 = 1'b0;
        b.idle_at_issue = 1'b0;
        srv_pend.push_back(b);
      end
    if (srv_trace && halo_rsp_out_valid && !srv_valid_seen && chance(50))
      srv_hold_left = 1 + rand_below(6);
    srv_valid_seen = halo_rsp_out_valid;
    if (srv_hold_left > 0)
      srv_hold_left--;
    halo_rsp_out_ready <= !(srv_bursty && srv_stalled) && srv_hold_left == 0 && chance(srv_ready_pct);

    // sequencer
    seq_sweep_active <= rst_next && sweep_on;
    if (rst_next && cmd_req) begin
      cmd_req = 1'b0;
      seq_cmd_valid <= 1'b1;
      seq_cmd_kind <= cmd_req_kind;
      seq_cmd_parity <= cmd_req_parity;
      seq_cmd_group <= 2'(cmd_req_group);
      cmd_count++;
      cmd_since_reset = 1'b1;
      cmd_cycle = cycle + 1;
      group_running = 1'b1;
      out_open = 1'b1;
      out_n = 0;
      moms_taken_group = 0;
      first_out_cycle = 0;
      client_requests_group = 0;
    end else begin
      seq_cmd_valid <= 1'b0;
    end

    // transfers of this edge are lost with the reset that follows it
    if (!rst_next && core_rst_n)
      flush_models();
  end

  // protocol rules
  stream_out_held: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    stream_out_valid && !stream_out_ready |=> stream_out_valid && $stable(stream_out_data))
    else bench_fail("stream out beat changed or withdrawn before ready");

  halo_req_held: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    halo_req_out_valid && !halo_req_out_ready |=>
      halo_req_out_valid && $stable({halo_req_out_dest, halo_req_out_tag, halo_req_out_addr}))
    else bench_fail("halo request changed or withdrawn before ready");

  halo_rsp_held: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    halo_rsp_out_valid && !halo_rsp_out_ready |=>
      halo_rsp_out_valid && $stable({halo_rsp_out_dest, halo_rsp_out_tag, halo_rsp_out_last, halo_rsp_out_data}))
    else bench_fail("halo server response changed or withdrawn before ready");

  client_ready: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $past(core_rst_n) |-> halo_rsp_in_ready)
    else bench_fail("halo client response ready low out of reset");

  quiet_in_reset: assert property (@(posedge core_clk)
    !core_rst_n && $past(!core_rst_n) |->
      !stream_in_ready && !halo_req_in_ready && !stream_out_valid && !halo_req_out_valid && !halo_rsp_out_valid &&
      !seq_group_done && !seq_drop)
    else bench_fail("a port is active while the partition is in reset");

  done_clears: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $past(seq_cmd_valid) |-> !seq_group_done)
    else bench_fail("group done still high in the cycle after a command");

  done_holds: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    seq_group_done && !seq_cmd_valid |=> seq_group_done)
    else bench_fail("group done fell without a command");

  drop_pulse: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    seq_drop |-> core_rst_n)
    else bench_fail("drop pulse in reset");

  // sweep state around each take
  typedef struct packed {
    longint at;
    logic prior;
    logic current;
    logic command;
  } take_t;

  take_t takes[$];
  bit log_takes = 1'b0;
  longint edges = 0;
  logic sweep_before = 1'b0;

  always @(posedge core_clk) begin
    take_t t;
    edges++;
    if (log_takes && core_rst_n && stream_in_valid && stream_in_ready) begin
      t.at = edges;
      t.prior = sweep_before;
      t.current = seq_sweep_active;
      t.command = seq_cmd_valid;
      takes.push_back(t);
    end
    sweep_before = seq_sweep_active;
  end

  // sequence helpers
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_in_idle();
    longint start;
    start = cycle;
    while (in_q.size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > GROUP_LIMIT)
        bench_fail($sformatf("watchdog: stream input stuck with %0d beats queued, front %s", in_q.size(),
                             beat_text(in_q[0].data)));
    end
    wait_cycles(2);
  endtask

  task automatic push(logic [255:0] data, int cls, int need);
    item_t it;
    it.data = data;
    it.cls = cls;
    it.need = need;
    in_q.push_back(it);
  endtask

  task automatic check_drops(string where);
    wait_cycles(16);
    if (drops_seen != drops_expected)
      bench_fail($sformatf("%s: %0d drop pulses, %0d beats dropped", where, drops_seen, drops_expected));
  endtask

  task automatic load_links();
    for (int mu = 0; mu < 4; mu++)
      for (int s = 0; s < 128; s++)
        push(link_beat(pid, mu, s), LEGAL, 0);
    wait_in_idle();
    wait_cycles(8);
    banks_known = 1'b1;
  endtask

  task automatic server_read(int mu, int site);
    sreq_t s;
    s.src = 3'(rand_below(8));
    s.tag = '0;
    s.addr = {2'(mu), 7'(site)};
    s.due = cycle;
    s.got0 = 1'b0;
    s.idle_at_issue = 1'b0;
    srv_pend.push_back(s);
  endtask

  task automatic wait_server_idle();
    longint start;
    start = cycle;
    while (srv_pend.size() != 0 || srv_out.size() != 0 || halo_req_in_valid) begin
      @(posedge core_clk);
      if (cycle - start > 20000)
        bench_fail($sformatf("watchdog: halo server keeps %0d requests unanswered", srv_out.size()));
    end
  endtask

  // illegal variants of a momentum beat
  function automatic logic [255:0] garbage(logic [255:0] b);
    logic [255:0] g;
    g = b;
    g[191:0] = {6{32'(rand_below(1 << 30))}};
    return g;
  endfunction

  function automatic logic [255:0] illegal_beat(logic [255:0] b, int which);
    logic [255:0] x;
    x = garbage(b);
    case (which)
      0: x[255:254] = 2'd2;
      1: x[255:254] = 2'd3;
      2: x[248:242] = flip_parity(b[248:242]);
      3: x[248:242] = other_group(b[248:242]);
      default: begin
        x[255:254] = 2'd1;
        x[215:0] = {8{27'(rand_below(1 << 27))}};
      end
    endcase
    return x;
  endfunction

  task automatic push_group(int k, int g, int need);
    int order[64];
    int j;
    int t;
    logic [255:0] b;
    for (int n = 0; n < 64; n++)
      order[n] = n;
    if (shuffle) begin
      for (int n = 63; n > 0; n--) begin
        j = rand_below(n + 1);
        t = order[n];
        order[n] = order[j];
        order[j] = t;
      end
    end
    for (int n = 0; n < 64; n++) begin
      b = moms_in[beat_index(k, g, pid, order[n])];
      if (hdr_kind(b) != 2'd0 || int'(hdr_partition(b)) != pid || site_group(hdr_site(b)) != g ||
          site_parity(hdr_site(b)) != sweep_parity(k))
        bench_fail($sformatf("case %s sweep %0d group %0d slot %0d: header does not fit %s", case_name, k, g,
                             order[n], beat_text(b)));
      push(b, LEGAL, need);
      if (illegal_beats && n % 13 == 5)
        push(illegal_beat(b, rand_below(5)), DROP, 0);
      if (illegal_beats && n % 29 == 7)
        push(garbage(b), DROP, 0);
    end
  endtask

  // beats that arrive while the group computes: a filled slot, a reserved kind, a link, a stale group
  task automatic push_late_illegal(int k, int g);
    logic [255:0] b;
    b = moms_in[beat_index(k, g, pid, rand_below(64))];
    push(garbage(b), DROP, 0);
    push(illegal_beat(b, 0), DROP, 0);
    push(illegal_beat(b, 4), DROP, 0);
    if (g == 3)
      push(moms_in[beat_index(k, 0, pid, rand_below(64))], DROP, 0);
  endtask

  task automatic release_server();
    srv_on = 1'b0;
    wait_server_idle();
  endtask

  // one sweep; returns early when a reset cuts it
  task automatic run_sweep(int k, int groups);
    bit kind;
    bit parity;
    bit late_done;
    bit want_next;
    int pushed;
    longint waited;
    kind = sweep_kind(k);
    parity = sweep_parity(k);
    cur_k = k;
    cur_kind = kind;
    sweep_on = 1'b1;
    pushed = 0;
    wait_cycles(1);

    // group 0 beats sent before its command are held
    if (early_group0) begin
      push_group(k, 0, cmd_count + 1);
      pushed = 1;
      wait_cycles(20 + rand_below(60));
    end

    for (int g = 0; g < groups && !sweep_abort; g++) begin
      if (g > 0) begin
        release_server();
        wait_cycles(rand_below(barrier_max + 1));
      end
      cur_g = g;
      cmd_req_kind = kind;
      cmd_req_parity = parity;
      cmd_req_group = g;
      cmd_req = 1'b1;
      while (cmd_req && !sweep_abort)
        @(posedge core_clk);
      if (sweep_abort)
        break;
      srv_on = !kind && (srv_rate_pct > 0 || srv_mirror);
      late_done = 1'b0;
      want_next = 1'b0;
      waited = 0;
      while (group_running && !sweep_abort) begin
        // the next group's beats go in early and must be held
        if (pushed <= g || (want_next && pushed == g + 1)) begin
          push_group(k, pushed, cmd_count + pushed - g);
          pushed++;
        end
        @(posedge core_clk);
        waited++;
        if (waited > GROUP_LIMIT)
          bench_fail($sformatf({"watchdog: sweep %0d group %0d not done after %0d cycles ",
                                "(%0d momenta in, %0d beats out, %0d halo requests)"},
                               k, g, waited, moms_taken_group, out_n, client_requests_group));
        if (!late_done && in_q.size() == 0 && moms_taken_group == 64) begin
          late_done = 1'b1;
          if (illegal_beats)
            push_late_illegal(k, g);
          want_next = prequeue && g + 1 < groups;
        end
      end
      if (sweep_abort)
        break;
      if (kind) begin
        update_cycles += done_cycle - cmd_cycle;
        update_groups++;
      end else begin
        force_cycles += done_cycle - cmd_cycle;
        force_groups++;
      end
      $display("sweep %0d %s parity %0d group %0d: %0d cycles, %0d halo requests, %0d server requests so far", k,
               kind ? "update" : "force", parity, g, done_cycle - cmd_cycle, client_requests_group, server_requests);
      $display("  %0d cycles from the last momentum to the first result", first_out_cycle - load_done_cycle);
      if (kind && `GFI_LANES == 1 && (first_out_cycle - load_done_cycle < UPDATE_ENGINE_CYCLES ||
                                      first_out_cycle - load_done_cycle > UPDATE_ENGINE_CYCLES + UPDATE_PORT_CYCLES))
        bench_fail($sformatf("update group takes %0d cycles from the last momentum to the first result, model %0d",
                             first_out_cycle - load_done_cycle, UPDATE_ENGINE_CYCLES));
    end
    if (sweep_abort)
      return;
    release_server();
    wait_in_idle();
    sweep_on = 1'b0;
    wait_cycles(2);
    check_drops($sformatf("sweep %0d", k));

    // a force sweep leaves the links as they were, so the next force sweep reads the same links, which the
    // server reads of this sweep compared with the banks
    if (groups == 4 && !kind)
      for (int mu = 0; mu < 4; mu++)
        for (int w = 0; w < 256; w++)
          if (links_after[k*LINK_WORDS + word_index(pid, mu, w)] !== lattice[word_index(pid, mu, w)])
            bench_fail($sformatf("case %s: force sweep %0d moves link word %0d of bank %0d", case_name, k, w, mu));
    if (groups == 4) begin
      lattice_after(k);
    end else if (kind) begin
      banks_known = 1'b0;
    end
  endtask

  // core reset at a chosen point of a sweep
  int arm_phase = -1;
  int arm_group = 0;
  int arm_n = 0;

  always @(posedge core_clk) begin
    bit hit;
    if (arm_phase >= 0 && sweep_on && cur_g == arm_group && group_running && reset_left == 0) begin
      case (arm_phase)
        0: hit = moms_taken_group >= arm_n;
        1: hit = out_n > 0 || moms_taken_group == 64 &&
                 (cur_kind ? cycle > load_done_cycle + 8*arm_n
                           : client_requests_group > arm_n/4 && hpend.size() > 0 && srv_out.size() > 0);
        default: hit = out_n >= arm_n;
      endcase
      if (hit) begin
        $display({"core reset in sweep %0d group %0d: %0d momenta in, %0d beats out, ",
                  "%0d halo responses owed, %0d server requests open"},
                 cur_k, cur_g, moms_taken_group, out_n, hpend.size() + int'(rsp_sending), srv_out.size());
        arm_phase = -1;
        reset_left = RESET_CYCLES;
        resets_seen++;
        sweep_abort = 1'b1;
      end
    end
  end

  task automatic wait_reset_end();
    while (reset_left > 0)
      @(posedge core_clk);
  endtask

  // first-cycle accesses after a reset in sweep k, then the link banks are reloaded
  task automatic after_reset(int k);
    logic [6:0] probe_site;
    logic [255:0] moved;

    // a link beat and a server read wait in reset for the first cycle after it
    while (core_rst_n)
      @(posedge core_clk);
    @(posedge core_clk);
    sweep_abort = 1'b0;
    probe_site = 7'(rand_below(128));
    if (site_parity(probe_site) == sweep_parity(k))
      probe_site = flip_parity(probe_site);
    moved = link_beat(pid, 1, 5);
    moved[250:242] = '0;
    push(moved, LEGAL, 0);
    server_read(3, int'(probe_site));
    while (!core_rst_n)
      @(posedge core_clk);
    if (stream_in_valid !== 1'b1 || halo_req_in_valid !== 1'b1)
      bench_fail("first-cycle accesses not presented");
    wait_in_idle();
    wait_server_idle();
    wait_cycles(4);

    // the link beat of the first cycle was written
    lattice[word_index(pid, 0, 0)] = lattice[word_index(pid, 1, 10)];
    lattice[word_index(pid, 0, 1)] = lattice[word_index(pid, 1, 11)];
    server_read(0, 0);
    wait_server_idle();
    banks_known = 1'b0;
  endtask

  // no sweep: momenta and reserved kinds dropped, links written
  task automatic idle_stream();
    logic [255:0] b;
    logic [127:0] saved0;
    logic [127:0] saved1;

    b = moms_in[beat_index(0, 0, pid, 3)];
    push(b, DROP, 0);
    push(illegal_beat(b, 0), DROP, 0);
    push(illegal_beat(b, 1), DROP, 0);
    wait_in_idle();
    check_drops("before links");

    for (int mu = 0; mu < 4; mu++)
      for (int s = 0; s < 128; s++) begin
        push(link_beat(pid, mu, s), LEGAL, 0);
        if (s % 50 == 17)
          push(illegal_beat(moms_in[beat_index(0, 0, pid, s % 64)], 1), DROP, 0);
      end
    wait_in_idle();
    banks_known = 1'b1;
    check_drops("link load");

    saved0 = lattice[word_index(pid, 2, 38)];
    saved1 = lattice[word_index(pid, 2, 39)];
    lattice[word_index(pid, 2, 38)] = lattice[word_index(pid, 3, 100)];
    lattice[word_index(pid, 2, 39)] = lattice[word_index(pid, 3, 101)];
    push(link_beat(pid, 2, 19), LEGAL, 0);
    wait_in_idle();
    server_read(2, 19);
    wait_server_idle();
    lattice[word_index(pid, 2, 38)] = saved0;
    lattice[word_index(pid, 2, 39)] = saved1;
    push(link_beat(pid, 2, 19), LEGAL, 0);
    wait_in_idle();
    server_read(2, 19);
    wait_server_idle();
  endtask

  // after sweep k: its momenta are dropped, a link beat is written
  task automatic after_sweep(int k);
    push(moms_in[beat_index(k, 0, pid, 0)], DROP, 0);
    push(illegal_beat(moms_in[beat_index(k, 1, pid, 0)], 1), DROP, 0);
    wait_in_idle();
    check_drops("after sweep");
    if (banks_known) begin
      push(link_beat(pid, 1, 77), LEGAL, 0);
      wait_in_idle();
      server_read(1, 77);
      wait_server_idle();
    end
  endtask

  // beats taken as seq_sweep_active changes, decided by its value in the cycle before the take
  string edge_cases = "abcd";

  function automatic bit edge_case_on(byte c);
    for (int i = 0; i < edge_cases.len(); i++)
      if (edge_cases[i] == c)
        return 1'b1;
    return 1'b0;
  endfunction

  // input idle, sweep state held, at a falling edge
  task automatic settle_sweep(bit on);
    wait_in_idle();
    @(negedge core_clk);
    sweep_on = on;
    repeat (4) @(negedge core_clk);
    takes.delete();
    log_takes = 1'b1;
  endtask

  task automatic wait_takes(int n, string where);
    longint start;
    start = edges;
    while (takes.size() < n) begin
      @(negedge core_clk);
      if (edges - start > 200)
        bench_fail($sformatf("%s: %0d of %0d beats taken", where, takes.size(), n));
    end
  endtask

  // a link beat for (mu, site) with the words of another link, so that a write shows
  task automatic moved_link(output logic [255:0] b, input int mu, input int site);
    int w;
    b = link_beat(pid, 3 - mu, 127 - site);
    b[250:249] = 2'(mu);
    b[248:242] = 7'(site);
    w = word_index(pid, mu, 2*site);
    if (lattice[w][107:0] == b[107:0] || lattice[w+1][107:0] == b[215:108])
      bench_fail($sformatf("link beat for bank %0d site %0d leaves the words unchanged", mu, site));
  endtask

  task automatic expect_written(logic [255:0] b);
    int w;
    w = word_index(pid, int'(hdr_mu(b)), 2*int'(hdr_site(b)));
    lattice[w][107:0] = b[107:0];
    lattice[w+1][107:0] = b[215:108];
  endtask

  // The sites lie outside group 0, whose links the update group of the momentum case reads back.
  task automatic edge_links();
    logic [255:0] b;
    logic [255:0] burst[$];
    int sites[5] = '{2, 11, 34, 67, 99};

    // a: five links back to back with no sweep, the sweep raised in the second cycle after the last take
    if (edge_case_on("a")) begin
      settle_sweep(1'b0);
      for (int i = 0; i < 5; i++) begin
        moved_link(b, i % 4, sites[i]);
        push(b, LEGAL, 0);
        expect_written(b);
        burst.push_back(b);
      end
      wait_takes(5, "case a");
      sweep_on = 1'b1;
      foreach (takes[i])
        if (takes[i].prior || takes[i].current)
          bench_fail($sformatf("case a set-up: link %0d taken with the sweep active", i));
      $display("case a: links taken in cycles %0d %0d %0d %0d %0d, sweep active from cycle %0d", 1,
               takes[1].at - takes[0].at + 1, takes[2].at - takes[0].at + 1, takes[3].at - takes[0].at + 1,
               takes[4].at - takes[0].at + 1, takes[4].at - takes[0].at + 3);
      wait_cycles(16);
      foreach (burst[i])
        server_read(int'(hdr_mu(burst[i])), int'(hdr_site(burst[i])));
      wait_server_idle();
      check_drops("case a");
    end

    // b: the sweep rises in the cycle of the take
    if (edge_case_on("b")) begin
      settle_sweep(1'b0);
      moved_link(b, 1, 50);
      push(b, LEGAL, 0);
      expect_written(b);
      sweep_on = 1'b1;
      wait_takes(1, "case b");
      if (takes[0].prior || !takes[0].current)
        bench_fail("case b set-up: the sweep does not rise in the cycle of the take");
      wait_cycles(8);
      server_read(1, 50);
      wait_server_idle();
      check_drops("case b");
    end

    // c: the sweep falls in the cycle of the take
    if (edge_case_on("c")) begin
      settle_sweep(1'b1);
      moved_link(b, 2, 75);
      push(b, DROP, 0);
      sweep_on = 1'b0;
      wait_takes(1, "case c");
      if (!takes[0].prior || takes[0].current)
        bench_fail("case c set-up: the sweep does not fall in the cycle of the take");
      wait_cycles(8);
      server_read(2, 75);
      wait_server_idle();
      check_drops("case c");
    end
  endtask

  // d: a momentum beat refused in its first cycle is taken in the cycle of the sweep start and the group 0
  // command. It must be dropped, and the LOAD beat for its slot written and used. Slot n is taken from LOAD
  // long after the stray beat's drop pulse, so a drop of the LOAD beat in its place does not pass the count.
  task automatic edge_group(int k, int n);
    logic [255:0] stray;
    longint waited;
    if (!edge_case_on("d"))
      return;
    settle_sweep(1'b0);
    cur_k = k;
    cur_g = 0;
    cur_kind = sweep_kind(k);
    stray = garbage(moms_in[beat_index(k, 0, pid, n)]);
    push(stray, DROP, 0);
    @(negedge core_clk);
    if (stream_in_valid !== 1'b1 || stream_in_ready !== 1'b0)
      bench_fail("case d set-up: momentum beat not refused in its first cycle");

    sweep_on = 1'b1;
    cmd_req_kind = cur_kind;
    cmd_req_parity = sweep_parity(k);
    cmd_req_group = 0;
    cmd_req = 1'b1;
    push_group(k, 0, cmd_count + 1);
    wait_takes(1, "case d");
    if (takes[0].prior || !takes[0].current || !takes[0].command)
      bench_fail("case d set-up: momentum beat not taken in the cycle of the sweep start and the command");
    check_drops("case d, momentum beat before the sweep");

    waited = 0;
    while (group_running) begin
      @(posedge core_clk);
      waited++;
      if (waited > GROUP_LIMIT)
        bench_fail($sformatf("watchdog: case d group not done after %0d cycles (%0d momenta in, %0d beats out)",
                             waited, moms_taken_group, out_n));
    end
    $display("case d: sweep %0d %s group 0, slot %0d: %0d beats out", k, cur_kind ? "update" : "force", n, out_n);
    @(negedge core_clk);
    sweep_on = 1'b0;
    banks_known = !cur_kind;
    wait_in_idle();
    check_drops("case d");
  endtask

  task automatic settings_from_case();
    seq_grid = case_params[0][7:0];
    seq_eps = case_params[1][23:0];
    seq_c0 = case_params[2][23:0];
    seq_c1 = case_params[3][23:0];
  endtask

  function automatic int first_sweep(bit kind);
    for (int k = 0; k < case_sweeps; k++)
      if (sweep_kind(k) == kind)
        return k;
    return -1;
  endfunction

  // test plans, run step by step
  typedef enum int {
    STEP_LATTICE,
    STEP_LOAD,
    STEP_SWEEP,
    STEP_ARM_RESET,
    STEP_AFTER_RESET,
    STEP_IDLE_STREAM,
    STEP_AFTER_SWEEP,
    STEP_EDGE_LINKS,
    STEP_EDGE_GROUP
  } step_op_t;

  typedef struct packed {
    step_op_t op;
    int a;
    int b;
  } step_t;

  step_t plan[$];

  task automatic add(step_op_t op, int a, int b);
    step_t s;
    s.op = op;
    s.a = a;
    s.b = b;
    plan.push_back(s);
  endtask

  string test;
  int seed;
  int want_sweeps;
  int want_groups;
  int first_k;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("pid=%d", pid))
      pid = 5;
    seed_prng(seed);
    seq_partition_id = 3'(pid);
    if (!$value$plusargs("case=%s", case_name))
      case_name = (test == "workload" || test == "halo") ? "workload" : "smoke";
    load_case(case_name);
    settings_from_case();
    if (!$value$plusargs("sweeps=%d", want_sweeps))
      want_sweeps = case_sweeps;
    if (!$value$plusargs("groups=%d", want_groups))
      want_groups = 4;
    if (!$value$plusargs("first=%d", first_k))
      first_k = 0;
    $display("test %s seed %0d partition %0d, core period %0.3f ns", test, seed, pid, period_ns);

    if (test == "workload") begin
      // the workload reports the server latency, the other runs check it
      check_server_latency = 1'b0;
      srv_mirror = 1'b1;
      add(STEP_LATTICE, first_k, 0);
      add(STEP_LOAD, 0, 0);
      for (int k = first_k; k < want_sweeps; k++)
        add(STEP_SWEEP, k, (k == want_sweeps - 1) ? want_groups : 4);

    end else if (test == "stream") begin
      early_group0 = 1'b1;
      in_gap_pct = 20;
      out_ready_pct = 60;
      barrier_max = 40;
      shuffle = 1'b1;
      add(STEP_LATTICE, 0, 0);
      add(STEP_IDLE_STREAM, 0, 0);
      for (int k = 0; k < want_sweeps; k++) begin
        add(STEP_SWEEP, k, (k == want_sweeps - 1) ? want_groups : 4);
        add(STEP_AFTER_SWEEP, k, 0);
      end

    end else if (test == "reset") begin
      int kf;
      int ku;
      int phase;
      kf = first_sweep(1'b0);
      ku = first_sweep(1'b1);
      phase = seed % 3;
      srv_rate_pct = 20;
      srv_ready_pct = 80;
      rsp_lat_max = 20;
      out_ready_pct = 70;
      in_gap_pct = 10;

      // update sweep cut while links are written, then run again
      if (ku >= 0) begin
        add(STEP_LATTICE, ku, 0);
        add(STEP_LOAD, 0, 0);
        add(STEP_ARM_RESET, phase, 1 + seed % 2);
        add(STEP_SWEEP, ku, 4);
        add(STEP_AFTER_RESET, ku, 0);
        add(STEP_LATTICE, ku, 0);
        add(STEP_LOAD, 0, 0);
        add(STEP_SWEEP, ku, 4);
      end

      // force sweep cut with halo traffic in flight, then run again
      if (kf >= 0) begin
        add(STEP_LATTICE, kf, 0);
        add(STEP_LOAD, 0, 0);
        add(STEP_ARM_RESET, (phase + 1) % 3, seed % 2);
        add(STEP_SWEEP, kf, 4);
        add(STEP_AFTER_RESET, kf, 0);
        add(STEP_LATTICE, kf, 0);
        add(STEP_LOAD, 0, 0);
        add(STEP_SWEEP, kf, want_groups);
      end

    end else if (test == "halo") begin
      int k;
      in_gap_pct = 30;
      out_ready_pct = 50;
      req_ready_pct = 40;
      rsp_lat_max = 90;
      rsp_gap_pct = 30;
      rsp_any_order = 1'b1;
      srv_rate_pct = 35;
      srv_ready_pct = 45;
      barrier_max = 100;
      shuffle = 1'b1;
      k = first_sweep(1'b0);
      add(STEP_LATTICE, k, 0);
      add(STEP_LOAD, 0, 0);
      add(STEP_SWEEP, k, want_groups);

    end else if (test == "latency") begin
      int k;
      srv_rate_pct = 3;
      k = first_sweep(1'b0);
      add(STEP_LATTICE, k, 0);
      add(STEP_LOAD, 0, 0);
      add(STEP_SWEEP, k, want_groups);

    end else if (test == "stall") begin
      int k;
      rsp_lat_max = 30;
      rsp_slow_pct = 12;
      rsp_any_order = 1'b1;
      srv_rate_pct = 60;
      srv_ready_pct = 90;
      srv_bursty = 1'b1;
      srv_trace = 1'b1;
      out_ready_pct = 80;
      k = first_sweep(1'b0);
      add(STEP_LATTICE, k, 0);
      add(STEP_LOAD, 0, 0);
      add(STEP_SWEEP, k, want_groups);

    end else if (test == "sweep_edge") begin
      int k;
      void'($value$plusargs("edge=%s", edge_cases));
      k = first_sweep(1'b1);
      if (k < 0)
        bench_fail({"case ", case_name, " has no update sweep"});
      add(STEP_LATTICE, k, 0);
      add(STEP_LOAD, 0, 0);
      add(STEP_EDGE_LINKS, 0, 0);
      add(STEP_EDGE_GROUP, k, 37);

    end else begin
      bench_fail({"unknown test ", test});
    end
    void'($value$plusargs("srv_ready=%d", srv_ready_pct));

    wait_reset_end();
    wait_cycles(4);
    foreach (plan[i]) begin
      case (plan[i].op)
        STEP_LATTICE: lattice_before(plan[i].a);
        STEP_LOAD: load_links();
        STEP_ARM_RESET: begin
          arm_phase = plan[i].a;
          arm_group = plan[i].b;
          arm_n = 1 + rand_below(62);
        end
        STEP_SWEEP: begin
          run_sweep(plan[i].a, plan[i].b);
          if (!sweep_abort && arm_phase >= 0)
            bench_fail($sformatf("sweep %0d ended before its reset point", plan[i].a));
        end
        STEP_AFTER_RESET: after_reset(plan[i].a);
        STEP_IDLE_STREAM: idle_stream();
        STEP_AFTER_SWEEP: after_sweep(plan[i].a);
        STEP_EDGE_LINKS: edge_links();
        STEP_EDGE_GROUP: edge_group(plan[i].a, plan[i].b);
        default: ;
      endcase
    end

    if (test == "workload") begin
      if (force_groups == 0 || update_groups == 0)
        bench_fail("workload needs force and update groups");
      $display("force groups %0d, %0d cycles on average; update groups %0d, %0d cycles on average",
               force_groups, force_cycles / force_groups, update_groups, update_cycles / update_groups);
      $display("FIGURE link_cycles %0d",
               (force_cycles / force_groups + update_cycles / update_groups + 63) / 64);
      $display("FIGURE lanes %0d", `GFI_LANES);
    end
    $display("halo requests %0d, at most %0d open; server requests %0d, idle-server latency up to %0d cycles",
             client_requests, max_outstanding, server_requests, server_latency_max);
    $display("%0d beats dropped as expected, %0d legal beats taken, %0d core resets in traffic", drops_expected,
             legal_taken, resets_seen);
    check_drops("end");
    $display("%0d core cycles", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
