`timescale 1ns/1ps

`ifndef GFI_LANES
`define GFI_LANES 1
`endif

module gfi_top_tb;

`include "gfi_tb_common.svh"

  // reset minimum lengths from the specification
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 16;

  localparam int START_ANSWER_CYCLES = 8;
  localparam int IN_RESET_EDGES = 2;
  localparam int IN_RELEASE_EDGES = 6;
  localparam int OUT_RESET_EDGES = 6;
  localparam int BUSY_SYNC_CYCLES = 4;
  localparam int DROP_SYNC_CYCLES = 8;
  localparam int GROUP_LIMIT = 400000;

  // engine cycles of an update group at one lane, from the reference model (Yachats-GFI Specification, Cycle
  // budget per link), and the port cycles that the partition bench allows around them
  localparam int UPDATE_ENGINE_CYCLES = 15618;
  localparam int UPDATE_PORT_CYCLES = 16;
  localparam int MERGE_WAIT_CYCLES = 7;
  localparam longint RUN_LIMIT = 6000000;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] EPS = 8'h08;
  localparam logic [7:0] COEF_PLAQ = 8'h0C;
  localparam logic [7:0] COEF_RECT = 8'h10;
  localparam logic [7:0] GRID = 8'h14;
  localparam logic [7:0] DROP_COUNT = 8'h18;
  localparam logic [7:0] IRQ_ENABLE = 8'h1C;

  localparam int LEGAL = 0;
  localparam int DROP = 1;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_sync_n = 1'b0;
  logic core_rst_async_n = 1'b0;
  logic fabric_rst_sync_n = 1'b0;
  logic fabric_rst_async_n = 1'b0;
  wire core_rst_n = core_rst_sync_n & core_rst_async_n;
  wire fabric_rst_n = fabric_rst_sync_n & fabric_rst_async_n;

  logic stream_in_valid = 1'b0;
  wire stream_in_ready;
  logic [255:0] stream_in_data = '0;
  wire stream_out_valid;
  logic stream_out_ready = 1'b0;
  wire [255:0] stream_out_data;

  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;

  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [135:0] scan_in = '0;
  wire [135:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  gfi_top dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .stream_in_valid(stream_in_valid),
    .stream_in_ready(stream_in_ready),
    .stream_in_data(stream_in_data),
    .stream_out_valid(stream_out_valid),
    .stream_out_ready(stream_out_ready),
    .stream_out_data(stream_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, with a phase between them that the seed sets
  real period_ns;
  real fabric_ns;
  int seed;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    int s;
    if (!$value$plusargs("fabric_ns=%f", fabric_ns))
      fabric_ns = 2.0;
    if (!$value$plusargs("seed=%d", s))
      s = 1;
    #(0.001 * real'((s * 337) % 1900 + 50));
    forever begin
      #(fabric_ns / 2.0) fabric_clk = 1'b1;
      #(fabric_ns / 2.0) fabric_clk = 1'b0;
    end
  end

  // traffic settings
  int in_gap_pct = 0;
  int out_ready_pct = 100;
  bit shuffle = 1'b0;

  longint ccycle = 0;
  longint fcycle = 0;

  // core domain: stream in and out, synchronous core reset
  typedef struct packed {
    logic [255:0] data;
    int cls;
  } item_t;

  item_t in_q[$];
  int core_reset_left = CORE_RESET_CYCLES;
  bit in_hold = 1'b0;
  int drops_sent = 0;
  int drops_counted = 0;
  int legal_taken = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;

  bit out_open = 1'b0;
  int cur_k = 0;
  int out_limit = 0;
  int out_count [0:7];
  int out_total = 0;
  longint group_end [0:3];
  int core_resets = 0;
  int fabric_resets = 0;

  // periodic lattice: every window holds the links and momenta of partition 0
  bit periodic = 1'b0;
  logic [255:0] periodic_out [0:255];
  bit periodic_seen [0:255];

  // last momentum of each group and partition taken at stream_in
  longint last_in [0:3][0:7];

  // An update group has no halo traffic, so its engine cycles are exact. With the output always ready, the
  // first result of a partition follows its last momentum by the engine cycles, k + 1 cycles each way through
  // the spine at column k, the partition's own port cycles and at most seven cycles of the output merge.
  task automatic check_update_cycles(int g, int p);
    longint c;
    c = ccycle - last_in[g][p] - 2 * (p % 4 + 1);
    if (sweep_kind(cur_k) && `GFI_LANES == 1 && out_ready_pct == 100 &&
        (c < UPDATE_ENGINE_CYCLES || c > UPDATE_ENGINE_CYCLES + UPDATE_PORT_CYCLES + MERGE_WAIT_CYCLES))
      bench_fail($sformatf("update group %0d of partition %0d: %0d engine cycles to the first result, model %0d", g, p,
                           c, UPDATE_ENGINE_CYCLES));
  endtask

  task automatic check_out_beat();
    int p;
    int n;
    int g;
    int idx;
    p = int'(hdr_partition(stream_out_data));
    n = out_count[p];
    if (!out_open || n >= out_limit)
      bench_fail($sformatf("unexpected out beat %s", beat_text(stream_out_data)));
    g = n / 64;
    if (n % 64 == 0 && g > 0)
      for (int q = 0; q < 8; q++)
        if (out_count[q] < 64*g)
          bench_fail($sformatf("partition %0d sends group %0d while partition %0d has %0d beats of group %0d out", p,
                               g, q, out_count[q] - 64*(g-1), g - 1));
    idx = beat_index(cur_k, g, p, n % 64);
    if (n % 64 == 0)
      check_update_cycles(g, p);
    if (periodic) begin
      // every partition returns the results of the first one to send that slot, with its own number
      if (!periodic_seen[n]) begin
        periodic_out[n] = stream_out_data;
        periodic_seen[n] = 1'b1;
      end
      if ({stream_out_data[255:254], stream_out_data[250:0]} !== {periodic_out[n][255:254], periodic_out[n][250:0]})
        bench_fail($sformatf("periodic lattice, partition %0d out beat %0d differs\n  got      %s\n  other    %s", p, n,
                             beat_text(stream_out_data), beat_text(periodic_out[n])));
    end else if (stream_out_data !== expect_out[idx])
      bench_fail($sformatf("sweep %0d group %0d partition %0d out beat %0d\n  got      %s\n  expected %s", cur_k, g, p,
                           n % 64, beat_text(stream_out_data), beat_text(expect_out[idx])));
    out_count[p]++;
    out_total++;
    if (out_total % 512 == 0)
      group_end[out_total/512 - 1] = ccycle;
  endtask

  always @(posedge core_clk) begin
    bit took;
    bit rst_next;
    ccycle = ccycle + 1;
    if (ccycle > RUN_LIMIT)
      bench_fail("watchdog: run limit reached");

    // reset pin as sampled here, and edges since it changed
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    if (core_rst_n && core_high_edges > 1 || core_low_edges == 1) begin
      if (stream_out_valid && stream_out_ready && out_open)
        check_out_beat();
    end
    if (core_low_edges == 1)
      out_open = 1'b0;

    // the core-reset flag is set at the first edge and cleared at the sixth edge after release, when the last
    // partition column leaves reset, so the second edge and the sixth edge after release still sample
    // stream_in_ready low; the output stage of the spine is given a few edges more, since only its state in
    // reset is specified
    if (core_low_edges >= IN_RESET_EDGES || core_high_edges >= 1 && core_high_edges <= IN_RELEASE_EDGES && core_resets > 0) begin
      if (stream_in_ready)
        bench_fail($sformatf("stream_in_ready high in core reset (%0d edges low, %0d high)", core_low_edges,
                             core_high_edges));
    end
    if (core_low_edges >= OUT_RESET_EDGES) begin
      if (stream_out_valid)
        bench_fail($sformatf("stream_out_valid high in core reset (%0d edges low, %0d high)", core_low_edges,
                             core_high_edges));
    end

    if (core_reset_left > 0) begin
      core_reset_left--;
      rst_next = 1'b0;
    end else begin
      rst_next = 1'b1;
    end
    core_rst_sync_n <= rst_next;

    // stream in; beats in flight when a reset is requested are lost with it
    took = stream_in_valid && stream_in_ready;
    if (in_flush) begin
      in_flush = 1'b0;
      in_q.delete();
      stream_in_valid <= 1'b0;
    end else begin
      if (took) begin
        if (core_low_edges > 0)
          bench_fail("stream beat taken while core_rst_n is low");
        if (in_q[0].cls == DROP) begin
          drops_sent++;
          drops_counted++;
        end else begin
          legal_taken++;
          if (hdr_kind(stream_in_data) == 2'd0)
            last_in[site_group(hdr_site(stream_in_data))][hdr_partition(stream_in_data)] = ccycle;
        end
        void'(in_q.pop_front());
      end
      if (!stream_in_valid || took) begin
        if (in_q.size() > 0 && !in_hold && !chance(in_gap_pct)) begin
          stream_in_valid <= 1'b1;
          stream_in_data <= in_q[0].data;
        end else begin
          stream_in_valid <= 1'b0;
        end
      end
    end
    stream_out_ready <= chance(out_ready_pct);
  end

  // stream beats taken before a core reset are lost with it
  bit in_flush = 1'b0;

  task automatic flush_stream();
    in_flush = 1'b1;
    in_hold = 1'b0;
  endtask

  stream_out_held: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    stream_out_valid && !stream_out_ready |=> stream_out_valid && $stable(stream_out_data))
    else bench_fail("stream out beat changed or withdrawn before ready");

  // fabric domain: AHB-Lite master, one slave, optional pipelining
  typedef struct packed {
    int id;
    bit write;
    logic [7:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
  } ahb_req_t;

  typedef struct packed {
    int id;
    logic [31:0] rdata;
    bit err;
    bit aborted;
    int waits;
    int held;
    longint start;
  } ahb_res_t;

  ahb_req_t ahb_q[$];
  ahb_res_t ahb_done[int];
  realtime ahb_done_time[int];
  realtime core_fall_time = 0.0;
  int ahb_next_id = 1;
  bit ahb_pipeline = 1'b0;
  bit ap_valid = 1'b0;
  ahb_req_t ap;
  int ap_held = 0;
  int dp_held = 0;
  bit dp_valid = 1'b0;
  ahb_req_t dp;
  int dp_waits = 0;
  longint dp_start = 0;
  longint start_dp_cycle = -1;
  int fabric_reset_left = FABRIC_RESET_CYCLES;
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;
  bit err_second = 1'b0;

  always @(posedge fabric_clk) begin
    bit rst_next;
    bit foreign;
    ahb_res_t r;
    fcycle = fcycle + 1;
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
    end else begin
      fabric_high_edges++;
      fabric_low_edges = 0;
    end

    if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      rst_next = 1'b0;
    end else begin
      rst_next = 1'b1;
    end
    fabric_rst_sync_n <= rst_next;

    // error response shape
    if (fabric_rst_n) begin
      if (err_second && !(ahb_hresp && ahb_hreadyout))
        bench_fail("ERROR response not followed by its second cycle");
      if (ahb_hresp && ahb_hreadyout && !err_second)
        bench_fail("ERROR response without its first cycle");
      if (ahb_hresp && !dp_valid)
        bench_fail("ahb_hresp high with no transfer in its data phase");
      if (!dp_valid && !ahb_hreadyout && fabric_high_edges > 3)
        bench_fail("ahb_hreadyout low with no transfer in its data phase");
      err_second = ahb_hresp && !ahb_hreadyout;
    end else begin
      err_second = 1'b0;
    end

    if (!fabric_rst_n) begin
      // a fabric reset abandons the transfers on the bus
      if (dp_valid) begin
        r.id = dp.id;
        r.rdata = '0;
        r.err = 1'b0;
        r.aborted = 1'b1;
        r.waits = dp_waits;
        r.held = dp_held;
        r.start = dp_start;
        ahb_done[dp.id] = r;
      end
      if (ap_valid) begin
        r.id = ap.id;
        r.rdata = '0;
        r.err = 1'b0;
        r.aborted = 1'b1;
        r.waits = 0;
        r.held = ap_held;
        r.start = fcycle;
        ahb_done[ap.id] = r;
      end
      dp_valid = 1'b0;
      ap_valid = 1'b0;
    end else if (ahb_hready) begin
      if (dp_valid) begin
        r.id = dp.id;
        r.rdata = ahb_hrdata;
        r.err = ahb_hresp;
        r.aborted = 1'b0;
        r.waits = dp_waits;
        r.held = dp_held;
        r.start = dp_start;
        ahb_done[dp.id] = r;
        if (dp.write && dp.addr == CONTROL && dp.wdata[0])
          ahb_done_time[dp.id] = $realtime;
      end
      dp_valid = ap_valid;
      dp = ap;
      dp_waits = 0;
      dp_held = ap_held;
      dp_start = fcycle;
      ap_valid = 1'b0;
      if (dp_valid) begin
        ahb_hwdata <= dp.write ? dp.wdata : 32'(rand_below(1 << 30));
        if (dp.write && dp.addr == CONTROL && dp.size == 3'd2 && dp.wdata[0])
          start_dp_cycle = fcycle;
      end else begin
        ahb_hwdata <= 32'(rand_below(1 << 30)) | 32'h1;
      end
    end else begin
      if (dp_valid)
        dp_waits++;
      if (ap_valid)
        ap_held++;
    end

    // next address phase; an idle bus carries transfers to other slaves, which must leave no trace here
    if (!ap_valid && ahb_q.size() > 0 && rst_next && (ahb_pipeline || !dp_valid)) begin
      ap = ahb_q.pop_front();
      ap_valid = 1'b1;
      ap_held = 0;
    end
    foreign = !ap_valid && !dp_valid && fabric_rst_n && rst_next && fabric_high_edges > 3 && chance(20);
    ahb_hsel <= ap_valid || !foreign && chance(10);
    ahb_htrans <= (ap_valid || foreign) ? 2'b10 : 2'b00;
    ahb_haddr <= ap_valid ? ap.addr : 8'(rand_below(256));
    ahb_hwrite <= ap_valid ? ap.write : chance(50);
    ahb_hsize <= ap_valid ? ap.size : 3'd2;
  end

  task automatic ahb_issue(bit write, logic [7:0] addr, logic [31:0] wdata, logic [2:0] size, output int id);
    ahb_req_t q;
    q.id = ahb_next_id;
    q.write = write;
    q.addr = addr;
    q.size = size;
    q.wdata = wdata;
    ahb_next_id++;
    ahb_q.push_back(q);
    id = q.id;
  endtask

  task automatic ahb_wait(int id, output ahb_res_t r);
    longint start;
    start = fcycle;
    while (!ahb_done.exists(id)) begin
      @(posedge fabric_clk);
      if (fcycle - start > 2000)
        bench_fail($sformatf("watchdog: AHB transfer %0d not answered", id));
    end
    r = ahb_done[id];
    ahb_done.delete(id);
  endtask

  task automatic ahb_xfer(bit write, logic [7:0] addr, logic [31:0] wdata, logic [2:0] size, output ahb_res_t r);
    int id;
    ahb_issue(write, addr, wdata, size, id);
    ahb_wait(id, r);
  endtask

  // a plain register access: OKAY, with no wait state but the one that every CONTROL write takes
  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    ahb_res_t r;
    ahb_xfer(1'b1, addr, data, 3'd2, r);
    if (r.aborted || r.err || r.waits != int'(addr == CONTROL))
      bench_fail($sformatf("write %02h: error %0d, %0d wait states, aborted %0d", addr, r.err, r.waits, r.aborted));
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    ahb_res_t r;
    ahb_xfer(1'b0, addr, '0, 3'd2, r);
    if (r.aborted || r.err || r.waits != 0)
      bench_fail($sformatf("read %02h: error %0d, %0d wait states, aborted %0d", addr, r.err, r.waits, r.aborted));
    data = r.rdata;
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] want, string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== want)
      bench_fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, got, want));
  endtask

  // fabric copy of the configuration as the bench wrote it
  logic [23:0] fab_eps = '0;
  logic [23:0] fab_c0 = '0;
  logic [23:0] fab_c1 = '0;
  logic [7:0] fab_grid = 8'h45;
  logic [1:0] fab_irq_en = '0;
  logic [1:0] fab_kind_parity = '0;

  task automatic fabric_defaults();
    fab_eps = '0;
    fab_c0 = '0;
    fab_c1 = '0;
    fab_grid = 8'h45;
    fab_irq_en = '0;
    fab_kind_parity = '0;
  endtask

  task automatic write_config(logic [23:0] eps_value, logic [23:0] c0_value, logic [23:0] c1_value,
                              logic [7:0] grid_value);
    reg_write(EPS, {8'(rand_below(256)), eps_value});
    reg_write(COEF_PLAQ, {8'(rand_below(256)), c0_value});
    reg_write(COEF_RECT, {8'(rand_below(256)), c1_value});
    reg_write(GRID, {24'(rand_below(1 << 24)), grid_value});
    fab_eps = eps_value;
    fab_c0 = c0_value;
    fab_c1 = c1_value;
    fab_grid = grid_value;
  endtask

  task automatic case_config();
    write_config(case_params[1][23:0], case_params[2][23:0], case_params[3][23:0], case_params[0][7:0]);
  endtask

  task automatic check_config(string what);
    reg_expect(EPS, {8'h0, fab_eps}, what);
    reg_expect(COEF_PLAQ, {8'h0, fab_c0}, what);
    reg_expect(COEF_RECT, {8'h0, fab_c1}, what);
    reg_expect(GRID, {24'h0, fab_grid}, what);
    reg_expect(IRQ_ENABLE, {30'h0, fab_irq_en}, what);
    reg_expect(CONTROL, {29'h0, fab_kind_parity, 1'b0}, what);
  endtask

  // START write; returns the response
  task automatic start_write(bit kind, bit parity, output ahb_res_t r);
    ahb_xfer(1'b1, CONTROL, {29'(rand_below(1 << 29)) << 3 | 32'(parity) << 2 | 32'(kind) << 1 | 32'd1}, 3'd2, r);
    if (!r.aborted)
      fab_kind_parity = {parity, kind};
  endtask

  task automatic wait_status(int mask, int want, int limit, string what);
    logic [31:0] st;
    longint start;
    start = fcycle;
    reg_read(STATUS, st);
    while ((int'(st) & mask) != want) begin
      if (fcycle - start > limit)
        bench_fail($sformatf("%s: STATUS %08h after %0d fabric cycles", what, st, fcycle - start));
      repeat (4) @(posedge fabric_clk);
      reg_read(STATUS, st);
    end
  endtask

  // resets
  task automatic core_reset_sync();
    core_reset_left = CORE_RESET_CYCLES;
    core_resets++;
    flush_stream();
    drops_counted = 0;
  endtask

  task automatic core_reset_async(real len_ns);
    core_resets++;
    flush_stream();
    drops_counted = 0;
    // between clock edges, so that the edge count of the checks is exact
    @(posedge core_clk);
    #(period_ns * real'(100 + rand_below(800)) / 1000.0);
    core_rst_async_n = 1'b0;
    core_fall_time = $realtime;
    #(len_ns);
    core_rst_async_n = 1'b1;
  endtask

  task automatic fabric_reset_async(real len_ns);
    fabric_resets++;
    @(posedge fabric_clk);
    #(fabric_ns * real'(100 + rand_below(800)) / 1000.0);
    fabric_rst_async_n = 1'b0;
    #(len_ns);
    fabric_rst_async_n = 1'b1;
    fabric_defaults();
  endtask

  task automatic wait_core_ready();
    longint start;
    start = ccycle;
    while (core_reset_left > 0 || !core_rst_n || core_high_edges < 8) begin
      @(posedge core_clk);
      if (ccycle - start > 100000)
        bench_fail("watchdog: core reset does not end");
    end
  endtask

  task automatic wait_fabric_ready();
    while (!fabric_rst_n || fabric_high_edges < 4 || fabric_reset_left > 0)
      @(posedge fabric_clk);
  endtask

  // after a core reset the host waits for CORE_RESET to read 0 before a START
  task automatic wait_core_idle();
    wait_core_ready();
    wait_status(2, 0, BUSY_SYNC_CYCLES + 8, "CORE_RESET after a core reset");
  endtask

  // stream helpers
  task automatic push(logic [255:0] data, int cls);
    item_t it;
    it.data = data;
    it.cls = cls;
    in_q.push_back(it);
  endtask

  task automatic wait_in_idle();
    longint start;
    start = ccycle;
    while (in_q.size() != 0 || stream_in_valid) begin
      @(posedge core_clk);
      if (ccycle - start > GROUP_LIMIT)
        bench_fail($sformatf("watchdog: stream input stuck with %0d beats queued", in_q.size()));
    end
  endtask

  // partitions interleaved, or in a random order when the run shuffles
  task automatic load_links();
    int order[4096];
    int j;
    int t;
    for (int i = 0; i < 4096; i++)
      order[i] = i;
    if (shuffle)
      for (int i = 4095; i > 0; i--) begin
        j = rand_below(i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
    for (int i = 0; i < 4096; i++)
      push(link_beat(order[i] % 8, (order[i] / 8) % 4, order[i] / 32), LEGAL);
    wait_in_idle();
    repeat (16) @(posedge core_clk);
  endtask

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

  // momenta of groups 0 to groups-1 of sweep k, all partitions of a group before the next group
  int illegal_per_group = 0;

  // Staggered starts hold back the last beat of each partition and send it at a set cycle, in the order below.
  // Partitions 1 to 6 then send halo requests to partition 0 within a few cycles of each other, which fills its
  // four-entry queue and holds a request at the crossbar output and another at the crossbar input of partition
  // 1. The cycles follow the order of the program's halo requests at GRID 0x45 and must be found again when
  // the program changes.
  bit staggered = 1'b0;
  localparam int STAGGER_PARTITION [0:7] = '{6, 5, 3, 1, 4, 2, 0, 7};
  localparam int STAGGER_CYCLE [0:7] = '{4, 928, 1117, 1828, 1898, 2005, 2100, 2104};

  task automatic release_last_beats(int k, int g);
    logic [255:0] b;
    longint t0;
    int p;
    wait_in_idle();
    t0 = ccycle;
    for (int i = 0; i < 8; i++) begin
      p = STAGGER_PARTITION[i];
      while (ccycle < t0 + STAGGER_CYCLE[i])
        @(posedge core_clk);
      b = moms_in[beat_index(k, g, periodic ? 0 : p, 63)];
      b[253:251] = 3'(p);
      push(b, LEGAL);
    end
  endtask

  task automatic push_sweep(int k, int groups);
    int order[512];
    int j;
    int t;
    logic [255:0] b;
    for (int g = 0; g < groups; g++) begin
      // each group starts with another partition, so that the first held beat of the next group waits at
      // another stage of the spine
      for (int i = 0; i < 512; i++)
        order[i] = ((i + g) % 8) * 64 + i / 8;
      if (shuffle)
        for (int i = 511; i > 0; i--) begin
          j = rand_below(i + 1);
          t = order[i];
          order[i] = order[j];
          order[j] = t;
        end
      for (int i = 0; i < 512; i++) begin
        if (staggered && order[i] % 64 == 63)
          continue;
        b = moms_in[beat_index(k, g, periodic ? 0 : order[i] / 64, order[i] % 64)];
        b[253:251] = 3'(order[i] / 64);
        push(b, LEGAL);
        if (illegal_per_group > 0 && rand_below(512) < illegal_per_group)
          push(illegal_beat(b, rand_below(5)), DROP);
      end
      if (staggered)
        release_last_beats(k, g);
    end
  endtask

  // sweeps
  typedef enum int {
    DURING_NONE,
    DURING_WRITES,
    DURING_FABRIC_RESET,
    DURING_CORE_RESET
  } during_t;

  bit sweep_cut = 1'b0;
  longint start_ok_cycle = 0;
  longint force_cycles = 0;
  longint update_cycles = 0;
  int force_groups = 0;
  int update_groups = 0;
  int start_waits_max = 0;
  int reject_waits_max = 0;

  task automatic open_out(int k, int groups);
    cur_k = k;
    for (int p = 0; p < 8; p++)
      out_count[p] = 0;
    out_total = 0;
    out_limit = 64 * groups;
    out_open = 1'b1;
  endtask

  task automatic expect_start_ok(ahb_res_t r, string what);
    if (r.aborted || r.err)
      bench_fail($sformatf("%s: START error %0d aborted %0d", what, r.err, r.aborted));
    if (r.waits > START_ANSWER_CYCLES)
      bench_fail($sformatf("%s: START answered after %0d wait states", what, r.waits));
    if (r.waits > start_waits_max)
      start_waits_max = r.waits;
  endtask

  // configuration writes and a START while the sweep runs; the correct values are written back last,
  // so the next START uses what was written during this sweep
  task automatic writes_during_sweep(int k);
    ahb_res_t r;
    logic [23:0] keep_eps;
    logic [23:0] keep_c0;
    logic [23:0] keep_c1;
    logic [7:0] keep_grid;
    keep_eps = fab_eps;
    keep_c0 = fab_c0;
    keep_c1 = fab_c1;
    keep_grid = fab_grid;
    wait_status(1, 1, 200, "BUSY during the sweep");
    write_config(24'(rand_below(1 << 24)), 24'(rand_below(1 << 24)), 24'(rand_below(1 << 24)), 8'h1b);
    check_config("fabric copy written during a sweep");
    start_write(!sweep_kind(k), !sweep_parity(k), r);
    if (r.aborted || !r.err)
      bench_fail("START during a sweep not rejected");
    if (r.waits > START_ANSWER_CYCLES)
      bench_fail($sformatf("START during a sweep rejected after %0d wait states", r.waits));
    if (r.waits > reject_waits_max)
      reject_waits_max = r.waits;
    reg_expect(CONTROL, {29'h0, fab_kind_parity, 1'b0}, "CONTROL after a rejected START");
    reg_write(GRID, 32'h0000_00ff);
    start_write(sweep_kind(k), sweep_parity(k), r);
    if (r.aborted || !r.err || r.waits > 2)
      bench_fail($sformatf("START with a bad GRID during a sweep: error %0d after %0d wait states", r.err, r.waits));
    write_config(keep_eps, keep_c0, keep_c1, keep_grid);
    wait_status(1, 1, 10, "BUSY after the rejected STARTs");
  endtask

  // fabric reset alone while the sweep runs, then a read in the first cycle after it
  task automatic fabric_reset_during_sweep();
    ahb_res_t r;
    int id;
    logic [31:0] drops_before;
    repeat (200 + rand_below(3000)) @(posedge core_clk);
    reg_read(DROP_COUNT, drops_before);
    @(posedge fabric_clk);
    fabric_reset_left = FABRIC_RESET_CYCLES;
    fabric_resets++;
    @(posedge fabric_clk);
    @(posedge fabric_clk);
    fabric_defaults();
    ahb_issue(1'b0, GRID, '0, 3'd2, id);
    ahb_wait(id, r);
    if (r.aborted || r.err || r.rdata !== 32'h45)
      bench_fail($sformatf("read in the first cycle after a fabric reset: aborted %0d error %0d data %08h", r.aborted,
                           r.err, r.rdata));
    if (r.held < 1)
      bench_fail("read in the first cycle after a fabric reset not held in wait states");
    check_config("registers after a fabric reset");
    reg_expect(STATUS, 32'h1, "STATUS after a fabric reset in a sweep");
    reg_expect(DROP_COUNT, drops_before, "DROP_COUNT after a fabric reset");
    if (ahb_irq)
      bench_fail("interrupt after a fabric reset");
    fab_irq_en = 2'b10;
    reg_write(IRQ_ENABLE, 32'h2);
  endtask

  // core reset alone while the sweep runs; a beat waits from the first cycle after it
  task automatic core_reset_during_sweep(int k);
    ahb_res_t r;
    logic [31:0] st;
    int wait_beats;
    // even seeds cut the sweep while it loads or computes, odd seeds while it drains
    if (seed % 2 == 0) begin
      repeat (rand_below(15000)) @(posedge core_clk);
    end else begin
      wait_beats = 1 + rand_below(out_limit * 8 - 1);
      while (out_total < wait_beats)
        @(posedge core_clk);
    end
    $display("core reset in sweep %0d after %0d out beats, %0d beats queued", k, out_total, in_q.size());
    sweep_cut = 1'b1;
    in_hold = 1'b1;
    @(posedge core_clk);
    core_reset_sync();
    @(posedge core_clk);
    in_hold = 1'b1;
    push(link_beat(0, 0, 0), LEGAL);
    repeat (12) @(posedge fabric_clk);
    wait_status(2, 2, 20, "CORE_RESET during a core reset");
    start_write(sweep_kind(k), sweep_parity(k), r);
    if (r.aborted || !r.err || r.waits > 2)
      bench_fail($sformatf("START during a core reset: error %0d after %0d wait states", r.err, r.waits));
    while (core_reset_left > 1)
      @(posedge core_clk);
    in_hold = 1'b0;
    wait_core_ready();
    wait_status(3, 0, BUSY_SYNC_CYCLES + 4, "BUSY and CORE_RESET after a core reset");
    reg_expect(DROP_COUNT, 32'h0, "DROP_COUNT after a core reset");
    wait_in_idle();
  endtask

  task automatic run_sweep(int k, int groups, during_t during, bit keep_config);
    ahb_res_t r;
    bit kind;
    longint t0;
    longint waited;
    kind = sweep_kind(k);
    if (!keep_config)
      case_config();
    open_out(k, groups);
    sweep_cut = 1'b0;
    start_write(kind, sweep_parity(k), r);
    expect_start_ok(r, $sformatf("sweep %0d", k));
    t0 = ccycle;
    reg_expect(STATUS, 32'h1, "STATUS after START");
    push_sweep(k, groups);
    fork
      begin
        waited = 0;
        while (out_total < out_limit * 8 && !sweep_cut) begin
          @(posedge core_clk);
          waited++;
          if (waited > GROUP_LIMIT * groups)
            bench_fail($sformatf("watchdog: sweep %0d has %0d of %0d out beats", k, out_total, out_limit * 8));
        end
      end
      begin
        case (during)
          DURING_WRITES: writes_during_sweep(k);
          DURING_FABRIC_RESET: fabric_reset_during_sweep();
          DURING_CORE_RESET: core_reset_during_sweep(k);
          default: ;
        endcase
      end
    join
    out_open = 1'b0;
    if (sweep_cut)
      return;
    for (int g = 0; g < groups; g++) begin
      longint c;
      c = group_end[g] - (g == 0 ? t0 : group_end[g-1]);
      if (kind) begin
        update_cycles += c;
        update_groups++;
      end else begin
        force_cycles += c;
        force_groups++;
      end
      $display("sweep %0d %s parity %0d group %0d: %0d core cycles", k, kind ? "update" : "force", sweep_parity(k),
               g, c);
    end
    if (illegal_per_group > 0) begin
      repeat (DROP_SYNC_CYCLES + 2) @(posedge fabric_clk);
      reg_expect(DROP_COUNT, 32'(drops_counted % 256), "DROP_COUNT after the sweep");
    end
    if (groups < 4) begin
      // a core reset ends a sweep cut short, and an abandoned sweep does not set DONE
      logic [31:0] st;
      sweep_cut = 1'b1;
      core_reset_sync();
      wait_core_idle();
      reg_read(STATUS, st);
      if (st[3] || st[0])
        bench_fail($sformatf("STATUS %08h after a sweep abandoned by a core reset", st));
      return;
    end
    wait_status(9, 8, 200, $sformatf("sweep %0d end", k));
    if (fab_irq_en[1] && !ahb_irq)
      bench_fail("DONE interrupt missing");
    reg_write(STATUS, 32'h8);
    reg_expect(STATUS, 32'h0, "STATUS after clearing DONE");
    lattice_after(k);
  endtask

  // register access rules
  task automatic register_checks();
    ahb_res_t r;
    logic [31:0] v;
    int ids[8];

    // reset values
    reg_expect(CONTROL, 32'h0, "reset value");
    reg_expect(STATUS, 32'h0, "reset value");
    reg_expect(EPS, 32'h0, "reset value");
    reg_expect(COEF_PLAQ, 32'h0, "reset value");
    reg_expect(COEF_RECT, 32'h0, "reset value");
    reg_expect(GRID, 32'h45, "reset value");
    reg_expect(DROP_COUNT, 32'h0, "reset value");
    reg_expect(IRQ_ENABLE, 32'h0, "reset value");

    // read and write with unlisted bits
    for (int i = 0; i < 6; i++) begin
      write_config(24'(rand_below(1 << 24)), 24'(rand_below(1 << 24)), 24'(rand_below(1 << 24)), 8'(rand_below(256)));
      fab_irq_en = 2'(rand_below(4));
      reg_write(IRQ_ENABLE, {30'(rand_below(1 << 30)), fab_irq_en});
      fab_kind_parity = 2'(rand_below(4));
      reg_write(CONTROL, {28'(rand_below(1 << 28)), 1'b0, fab_kind_parity, 1'b0});
      check_config("register write and read");
    end

    // unmapped and read-only
    for (int a = 8'h20; a < 256; a += 4 + 4*rand_below(6)) begin
      reg_write(8'(a), 32'(rand_below(1 << 30)));
      reg_expect(8'(a), 32'h0, "unmapped address");
    end
    reg_write(DROP_COUNT, 32'hff);
    reg_write(STATUS, 32'h3);
    reg_expect(DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    reg_expect(STATUS, 32'h0, "STATUS after writing its read-only bits");
    check_config("after writes to read-only fields");

    // other sizes and unaligned addresses: ERROR in two cycles, nothing written
    for (int i = 0; i < 12; i++) begin
      logic [2:0] size;
      logic [7:0] addr;
      size = 3'(rand_below(8));
      addr = 8'(4 * rand_below(8) + rand_below(4));
      if (size == 3'd2 && addr[1:0] == 2'b00)
        addr[0] = 1'b1;
      ahb_xfer(chance(50), addr, 32'(rand_below(1 << 30)) | 32'h1, size, r);
      if (r.aborted || !r.err || r.waits != 1)
        bench_fail($sformatf("size %0d at %02h: error %0d with %0d wait states", size, addr, r.err, r.waits));
    end
    check_config("after rejected transfers");
    reg_expect(STATUS, 32'h0, "STATUS after rejected transfers");

    // back-to-back transfers in the pipeline
    ahb_pipeline = 1'b1;
    ahb_issue(1'b1, EPS, 32'h00abcdef, 3'd2, ids[0]);
    ahb_issue(1'b0, EPS, '0, 3'd2, ids[1]);
    ahb_issue(1'b1, GRID, 32'h0000_0027, 3'd2, ids[2]);
    ahb_issue(1'b0, GRID, '0, 3'd2, ids[3]);
    ahb_issue(1'b0, 8'h09, '0, 3'd2, ids[4]);
    ahb_issue(1'b0, COEF_RECT, '0, 3'd2, ids[5]);
    for (int i = 0; i < 6; i++) begin
      ahb_wait(ids[i], r);
      if (r.aborted || r.err != (i == 4))
        bench_fail($sformatf("pipelined transfer %0d: error %0d", i, r.err));
      if (i == 1 && r.rdata !== 32'h00abcdef || i == 3 && r.rdata !== 32'h27 || i == 5 && r.rdata !== {8'h0, fab_c1})
        bench_fail($sformatf("pipelined read %0d returns %08h", i, r.rdata));
    end
    ahb_pipeline = 1'b0;
    fab_eps = 24'habcdef;
    fab_grid = 8'h27;

    // START with a GRID that does not sum to 3: ERROR at once, no sweep, KIND and PARITY updated
    foreach (ids[i]) begin
      logic [7:0] bad;
      bad = 8'(rand_below(256));
      if (bad[1:0] + bad[3:2] + bad[5:4] + bad[7:6] == 3)
        bad[0] = ~bad[0];
      reg_write(GRID, {24'h0, bad});
      fab_grid = bad;
      start_write(chance(50), chance(50), r);
      if (r.aborted || !r.err || r.waits != 2)
        bench_fail($sformatf("START with GRID %02h: error %0d with %0d wait states", bad, r.err, r.waits));
      reg_expect(CONTROL, {29'h0, fab_kind_parity, 1'b0}, "CONTROL after a rejected START");
    end
    repeat (20) @(posedge fabric_clk);
    reg_expect(STATUS, 32'h0, "STATUS after rejected STARTs");
  endtask

  // illegal beats: DROP_COUNT, the sticky bit and the interrupt
  task automatic drop_checks(int k);
    logic [31:0] count;
    int sent_before;
    int n;

    fab_irq_en = 2'b01;
    reg_write(IRQ_ENABLE, 32'h1);
    sent_before = drops_sent;

    // no sweep: reserved kinds and momenta, enough to wrap the count
    for (int i = 0; i < 300; i++)
      push(illegal_beat(moms_in[beat_index(k, i % 4, i % 8, i % 64)], i % 2), DROP);
    for (int i = 0; i < 20; i++)
      push(moms_in[beat_index(k, 0, i % 8, i)], DROP);
    wait_in_idle();
    repeat (DROP_SYNC_CYCLES + 2) @(posedge fabric_clk);
    n = drops_sent - sent_before;
    reg_expect(DROP_COUNT, 32'(n % 256), "DROP_COUNT with no sweep");
    reg_expect(STATUS, 32'h4, "STATUS after drops");
    if (!ahb_irq)
      bench_fail("DROP interrupt missing");
    fab_irq_en = 2'b10;
    reg_write(IRQ_ENABLE, 32'h2);
    repeat (2) @(posedge fabric_clk);
    if (ahb_irq)
      bench_fail("interrupt with DROP set and its enable clear");
    fab_irq_en = 2'b11;
    reg_write(IRQ_ENABLE, 32'h3);
    reg_write(STATUS, 32'h4);
    reg_expect(STATUS, 32'h0, "STATUS after clearing DROP");
    repeat (2) @(posedge fabric_clk);
    if (ahb_irq)
      bench_fail("interrupt after clearing DROP");
    illegal_per_group = 24;
  endtask

  // a force group on a lattice made of copies of window 0, with the complements of the case's coefficients;
  // with periodic boundaries every partition must return the same results, and together with the workload
  // every bit of C0 and C1 is used at both levels. The partitions start staggered.
  task automatic periodic_sweep(int k);
    for (int p = 0; p < 8; p++)
      for (int mu = 0; mu < 4; mu++)
        for (int w = 0; w < 256; w++)
          lattice[word_index(p, mu, w)] = links_in[word_index(0, mu, w)];
    load_links();
    write_config(case_params[1][23:0], ~case_params[2][23:0], ~case_params[3][23:0], case_params[0][7:0]);
    periodic = 1'b1;
    staggered = 1'b1;
    foreach (periodic_seen[n])
      periodic_seen[n] = 1'b0;
    run_sweep(k, 1, DURING_NONE, 1'b1);
    periodic = 1'b0;
    staggered = 1'b0;
  endtask

  // resets in each cycle of a START handshake; kind 0 core alone, 1 fabric alone, 2 both
  int handshake_taken = 0;
  int handshake_error = 0;
  int handshake_dropped = 0;

  task automatic start_with_reset(int k, int which, int offset);
    ahb_res_t r;
    int id;
    logic [31:0] st;
    bit busy;

    case_config();
    start_dp_cycle = -1;
    ahb_issue(1'b1, CONTROL, {29'h0, sweep_parity(k), sweep_kind(k), 1'b1}, 3'd2, id);
    while (start_dp_cycle < 0)
      @(posedge fabric_clk);
    fork
      begin
        // the offset counts core cycles for a core reset and fabric cycles otherwise
        if (which == 0) begin
          repeat (offset) @(posedge core_clk);
          core_reset_async(period_ns * CORE_RESET_CYCLES);
        end else begin
          repeat (offset) @(posedge fabric_clk);
          fork
            fabric_reset_async(fabric_ns * FABRIC_RESET_CYCLES);
            if (which == 2)
              core_reset_async(period_ns * CORE_RESET_CYCLES);
          join
        end
      end
      ahb_wait(id, r);
    join
    wait_fabric_ready();
    wait_core_ready();
    repeat (BUSY_SYNC_CYCLES + 2) @(posedge fabric_clk);
    reg_read(STATUS, st);
    busy = st[0];
    if (st[1])
      bench_fail("CORE_RESET still set after the reset");

    // the core-reset flag reaches the slave within two core and four fabric cycles, and a START that it
    // finds pending gets ERROR
    if (which == 0 && !r.err && ahb_done_time.exists(id) &&
        ahb_done_time[id] - core_fall_time > 2.0 * period_ns + 4.0 * fabric_ns)
      bench_fail($sformatf("START got OKAY %0.1f ns after the core reset began", ahb_done_time[id] - core_fall_time));
    if (ahb_done_time.exists(id))
      ahb_done_time.delete(id);

    if (which == 1) begin
      if (!r.aborted && (r.err || !busy))
        bench_fail($sformatf("fabric reset %0d cycles into a START: error %0d, BUSY %0d", offset, r.err, busy));
    end else begin
      if (busy)
        bench_fail($sformatf("sweep running after a core reset %0d cycles into its START", offset));
    end
    if (r.err)
      handshake_error++;
    if (busy)
      handshake_taken++;
    else if (r.aborted)
      handshake_dropped++;
    $display("START with %s reset at cycle %0d: %s, sweep %s", which == 0 ? "core" : which == 1 ? "fabric" : "both",
             offset, r.aborted ? "abandoned" : r.err ? "ERROR" : "OKAY", busy ? "running" : "not running");

    // a sweep that was started runs with the configuration copied at the START
    if (busy && handshake_taken == 1) begin
      open_out(k, 1);
      push_sweep(k, 1);
      while (out_total < 512)
        @(posedge core_clk);
      out_open = 1'b0;
    end
    if (busy)
      core_reset_sync();
    wait_core_idle();
    wait_in_idle();
  endtask

  // resets at their minimum length from a random point of random traffic
  task automatic random_reset(int k);
    int which;
    int id;
    ahb_res_t r;
    which = rand_below(4);
    case_config();
    fab_irq_en = 2'(rand_below(4));
    reg_write(IRQ_ENABLE, {30'h0, fab_irq_en});
    if (chance(60)) begin
      open_out(k, 4);
      start_write(sweep_kind(k), sweep_parity(k), r);
      expect_start_ok(r, "random reset sweep");
      push_sweep(k, 1 + rand_below(2));
      for (int i = 0; i < 40; i++)
        push(illegal_beat(moms_in[beat_index(k, 0, i % 8, i)], 0), DROP);
    end
    for (int i = 0; i < 6; i++)
      ahb_issue(chance(50), 8'(4 * rand_below(8)), 32'(rand_below(1 << 30)) & 32'hffff_fff0, 3'd2, id);
    repeat (rand_below(6000)) @(posedge core_clk);
    $display("random reset %0d at core cycle %0d: %0d out beats, %0d beats queued", which, ccycle, out_total,
             in_q.size());
    out_open = 1'b0;
    case (which)
      0: core_reset_async(period_ns * CORE_RESET_CYCLES);
      1: fabric_reset_async(fabric_ns * FABRIC_RESET_CYCLES);
      2: fork
        core_reset_async(period_ns * CORE_RESET_CYCLES);
        fabric_reset_async(fabric_ns * FABRIC_RESET_CYCLES);
      join
      default: fork
        core_reset_async(period_ns * CORE_RESET_CYCLES);
        begin
          #(period_ns * real'(rand_below(40)));
          fabric_reset_async(fabric_ns * FABRIC_RESET_CYCLES);
        end
      join
    endcase
    if (which == 1) begin
      // the core keeps running: a fabric reset leaves the sweep alone, so end it with a core reset
      repeat (200) @(posedge core_clk);
      core_reset_sync();
    end
    wait_fabric_ready();
    wait_core_ready();
    ahb_q.delete();
    repeat (4) @(posedge fabric_clk);
    foreach (ahb_done[i])
      ahb_done.delete(i);
    if (which != 0)
      fabric_defaults();
    wait_status(3, 0, BUSY_SYNC_CYCLES + 4, "STATUS after the resets");
  endtask

  // true when sweeps k1 and k2 start from the same links
  function automatic bit same_links(int k1, int k2);
    for (int i = 0; i < LINK_WORDS; i++) begin
      logic [127:0] a;
      logic [127:0] b;
      a = (k1 == 0) ? links_in[i] : links_after[(k1-1)*LINK_WORDS + i];
      b = (k2 == 0) ? links_in[i] : links_after[(k2-1)*LINK_WORDS + i];
      if (a !== b)
        return 1'b0;
    end
    return 1'b1;
  endfunction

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
    STEP_REGISTERS,
    STEP_DROPS,
    STEP_HANDSHAKE,
    STEP_RANDOM_RESET,
    STEP_FIRST_CYCLE,
    STEP_DROP_COUNT,
    STEP_PERIODIC
  } step_op_t;

  typedef struct packed {
    step_op_t op;
    int a;
    int b;
    int c;
    int d;
  } step_t;

  step_t plan[$];

  task automatic add(step_op_t op, int a, int b, int c, int d);
    step_t s;
    s.op = op;
    s.a = a;
    s.b = b;
    s.c = c;
    s.d = d;
    plan.push_back(s);
  endtask

  // an access in the first cycle after each reset ends
  task automatic first_cycle_accesses();
    ahb_res_t r;
    int id;

    // fabric: a read waits in wait states until the slave leaves reset
    @(posedge fabric_clk);
    fabric_reset_left = FABRIC_RESET_CYCLES;
    fabric_resets++;
    @(posedge fabric_clk);
    @(posedge fabric_clk);
    fabric_defaults();
    ahb_issue(1'b0, GRID, '0, 3'd2, id);
    ahb_wait(id, r);
    if (r.aborted || r.err || r.rdata !== 32'h45 || r.held < 1)
      bench_fail($sformatf("read in the first cycle after a fabric reset: error %0d, held %0d cycles, data %08h",
                           r.err, r.held, r.rdata));

    // core: a link beat waits for stream_in_ready, then is written
    @(posedge core_clk);
    core_reset_sync();
    @(posedge core_clk);
    in_hold = 1'b1;
    push(link_beat(3, 2, 77), LEGAL);
    while (core_reset_left > 1)
      @(posedge core_clk);
    in_hold = 1'b0;
    wait_core_ready();
    wait_in_idle();
  endtask

  string test;
  int want_sweeps;
  int want_groups;
  int first_k;
  bit all_sweeps;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_prng(seed);
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    load_case(case_name);
    if (!$value$plusargs("sweeps=%d", want_sweeps))
      want_sweeps = case_sweeps;
    all_sweeps = $test$plusargs("all_sweeps");
    if (!$value$plusargs("groups=%d", want_groups))
      want_groups = (test == "workload" && !all_sweeps) ? 1 : 4;
    if (!$value$plusargs("first=%d", first_k))
      first_k = 0;
    $display("test %s seed %0d, core period %0.3f ns, fabric period %0.3f ns", test, seed, period_ns, fabric_ns);

    if (test == "workload" && all_sweeps) begin
      add(STEP_LATTICE, first_k, 0, 0, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      for (int k = first_k; k < want_sweeps; k++)
        add(STEP_SWEEP, k, (k == want_sweeps - 1) ? want_groups : 4, DURING_NONE, 0);

    end else if (test == "workload") begin
      // the first groups of the first force and the first update sweep, each ended by a core reset, with a
      // fabric reset while the force group runs
      int kf;
      int ku;
      kf = first_sweep(1'b0);
      ku = first_sweep(1'b1);
      add(STEP_LATTICE, kf, 0, 0, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      add(STEP_SWEEP, kf, want_groups, DURING_FABRIC_RESET, 0);
      if (!same_links(kf, ku)) begin
        add(STEP_LATTICE, ku, 0, 0, 0);
        add(STEP_LOAD, 0, 0, 0, 0);
      end
      add(STEP_SWEEP, ku, want_groups, DURING_NONE, 0);

    end else if (test == "registers") begin
      int ku;
      ku = first_sweep(1'b1);
      in_gap_pct = 10;
      out_ready_pct = 70;
      add(STEP_REGISTERS, 0, 0, 0, 0);
      add(STEP_LATTICE, ku, 0, 0, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      add(STEP_SWEEP, ku, 1, DURING_WRITES, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      add(STEP_SWEEP, ku, 1, DURING_NONE, 1);

    end else if (test == "core_reset") begin
      int k;
      k = first_sweep(1'b1);
      in_gap_pct = 20;
      out_ready_pct = 60;
      shuffle = 1'b1;
      add(STEP_FIRST_CYCLE, 0, 0, 0, 0);
      add(STEP_LATTICE, k, 0, 0, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      add(STEP_SWEEP, k, 2, DURING_CORE_RESET, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      add(STEP_SWEEP, k, 1, DURING_NONE, 0);

    end else if (test == "fabric_reset") begin
      int k;
      k = first_sweep(!$test$plusargs("force"));
      in_gap_pct = 10;
      out_ready_pct = 80;
      add(STEP_LATTICE, k, 0, 0, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      add(STEP_SWEEP, k, want_groups, DURING_FABRIC_RESET, 0);

    end else if (test == "handshake") begin
      int k;
      k = first_sweep(1'b1);
      add(STEP_LATTICE, k, 0, 0, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      for (int which = 0; which < 3; which++)
        for (int offset = 0; offset < (which == 0 ? 18 : 9); offset++)
          add(STEP_HANDSHAKE, k, which, offset, 0);
      add(STEP_LATTICE, k, 0, 0, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      add(STEP_SWEEP, k, 1, DURING_NONE, 0);

    end else if (test == "random_reset") begin
      int k;
      k = first_sweep(1'b1);
      in_gap_pct = 15;
      out_ready_pct = 70;
      shuffle = 1'b1;
      add(STEP_LATTICE, k, 0, 0, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      for (int i = 0; i < 5; i++)
        add(STEP_RANDOM_RESET, k, 0, 0, 0);
      add(STEP_LATTICE, k, 0, 0, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      add(STEP_SWEEP, k, 1, DURING_NONE, 0);

    end else if (test == "drops") begin
      int k;
      k = first_sweep(1'b1);
      in_gap_pct = 10;
      out_ready_pct = 50;
      shuffle = 1'b1;
      add(STEP_LATTICE, k, 0, 0, 0);
      add(STEP_DROPS, k, 0, 0, 0);
      add(STEP_LOAD, 0, 0, 0, 0);
      add(STEP_SWEEP, k, 1, DURING_NONE, 0);
      add(STEP_DROP_COUNT, 0, 0, 0, 0);

    end else if (test == "periodic") begin
      add(STEP_PERIODIC, first_sweep(1'b0), 0, 0, 0);

    end else begin
      bench_fail({"unknown test ", test});
    end

    // power-up: both resets from time 0 at their minimum lengths, released in an order the seed picks
    fork
      begin
        #(period_ns * real'(CORE_RESET_CYCLES) + real'(seed % 3) * 5.0);
        core_rst_async_n = 1'b1;
      end
      begin
        #(fabric_ns * real'(FABRIC_RESET_CYCLES) + real'((seed + 1) % 3) * 5.0);
        fabric_rst_async_n = 1'b1;
      end
    join
    core_reset_left = 0;
    fabric_reset_left = 0;
    wait_fabric_ready();
    wait_core_ready();

    foreach (plan[i]) begin
      case (plan[i].op)
        STEP_LATTICE: lattice_before(plan[i].a);
        STEP_LOAD: load_links();
        STEP_SWEEP: run_sweep(plan[i].a, plan[i].b, during_t'(plan[i].c), plan[i].d != 0);
        STEP_REGISTERS: register_checks();
        STEP_DROPS: drop_checks(plan[i].a);
        STEP_HANDSHAKE: start_with_reset(plan[i].a, plan[i].b, plan[i].c);
        STEP_RANDOM_RESET: random_reset(plan[i].a);
        STEP_FIRST_CYCLE: first_cycle_accesses();
        STEP_PERIODIC: periodic_sweep(plan[i].a);
        STEP_DROP_COUNT: begin
          repeat (DROP_SYNC_CYCLES + 2) @(posedge fabric_clk);
          reg_expect(DROP_COUNT, 32'(drops_counted % 256), "DROP_COUNT after a core reset");
        end
        default: ;
      endcase
    end

    if (test == "workload") begin
      if (force_groups == 0 || update_groups == 0)
        bench_fail("workload needs force and update groups");
      $display("force groups %0d, %0d core cycles on average; update groups %0d, %0d core cycles on average",
               force_groups, force_cycles / force_groups, update_groups, update_cycles / update_groups);
      $display("FIGURE link_cycles %0d",
               (force_cycles / force_groups + update_cycles / update_groups + 63) / 64);
      $display("FIGURE lanes %0d", `GFI_LANES);
    end
    if (test == "handshake")
      $display("START handshakes: %0d sweeps started, %0d ERROR, %0d abandoned without a sweep", handshake_taken,
               handshake_error, handshake_dropped);
    $display("START wait states up to %0d, rejection during a sweep after %0d", start_waits_max, reject_waits_max);
    $display("%0d legal beats taken, %0d dropped; %0d core and %0d fabric resets", legal_taken, drops_sent,
             core_resets, fabric_resets);
    $display("%0d core cycles, %0d fabric cycles", ccycle, fcycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
