module gfi_top (
  input  wire         core_clk,
  input  wire         fabric_clk,
  input  wire         core_rst_n,
  input  wire         fabric_rst_n,
  input  wire         stream_in_valid,
  output wire         stream_in_ready,
  input  wire [255:0] stream_in_data,
  output wire         stream_out_valid,
  input  wire         stream_out_ready,
  output wire [255:0] stream_out_data,
  input  wire         ahb_hsel,
  input  wire [7:0]   ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire         ahb_irq,
  input  wire         scan_enable,
  input  wire         test_mode,
  input  wire [135:0] scan_in,
  output wire [135:0] scan_out
);

  wire          fabric_rst_sync_n;
  wire          core_sync_n;
  wire          core_rst_sync_n;
  wire          core_in_reset;

  wire [23:0]   cfg_eps;
  wire [23:0]   cfg_c0;
  wire [23:0]   cfg_c1;
  wire [7:0]    cfg_grid;
  wire          start_kind;
  wire          start_parity;
  wire          start_issue;
  wire          start_free;
  wire          start_done;
  wire          start_accepted;
  wire          core_reset_status;
  wire          sweep_busy;
  wire          done_event;
  wire          drop_event;
  wire [7:0]    drop_count;

  wire          sweep_start;
  wire          sweep_kind;
  wire          sweep_parity;
  wire          sweep_end;
  wire          drop_step;
  wire [7:0]    drop_gray;
  wire [7:0]    seq_grid;
  wire [23:0]   seq_eps;
  wire [23:0]   seq_c0;
  wire [23:0]   seq_c1;
  wire          seq_sweep_active;
  wire          seq_cmd_valid;
  wire          seq_cmd_kind;
  wire          seq_cmd_parity;
  wire [1:0]    seq_cmd_group;
  wire [7:0]    group_done;
  wire [7:0]    drop;
  wire [3:0]    column_rst_n;
  wire [31:0]   column_grid;
  wire [95:0]   column_eps;
  wire [95:0]   column_c0;
  wire [95:0]   column_c1;
  wire [3:0]    column_sweep_active;
  wire [3:0]    column_cmd_valid;
  wire [3:0]    column_cmd_kind;
  wire [3:0]    column_cmd_parity;
  wire [7:0]    column_cmd_group;
  wire [7:0]    seq_group_done;
  wire [7:0]    seq_drop;
  wire [127:0]  partition_scan_out;
  reg  [127:0]  scan_retime;

  wire [7:0]    part_in_valid;
  wire [7:0]    part_in_ready;
  wire [2047:0] part_in_data;
  wire [7:0]    part_out_valid;
  wire [7:0]    part_out_ready;
  wire [2047:0] part_out_data;

  wire [7:0]    req_out_valid;
  wire [7:0]    req_out_ready;
  wire [23:0]   req_out_dest;
  wire [15:0]   req_out_tag;
  wire [71:0]   req_out_addr;
  wire [7:0]    req_in_valid;
  wire [7:0]    req_in_ready;
  wire [23:0]   req_in_src;
  wire [15:0]   req_in_tag;
  wire [71:0]   req_in_addr;
  wire [7:0]    rsp_out_valid;
  wire [7:0]    rsp_out_ready;
  wire [23:0]   rsp_out_dest;
  wire [15:0]   rsp_out_tag;
  wire [7:0]    rsp_out_last;
  wire [1023:0] rsp_out_data;
  wire [7:0]    rsp_in_valid;
  wire [7:0]    rsp_in_ready;
  wire [15:0]   rsp_in_tag;
  wire [7:0]    rsp_in_last;
  wire [1023:0] rsp_in_data;

  // resets
  reset_sync u_reset_sync (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .test_mode         (test_mode),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .core_sync_n       (core_sync_n),
    .core_in_reset     (core_in_reset)
  );

  // the west end of the spine leaves reset with column 0
  assign core_rst_sync_n = column_rst_n[0];

  // register slave and command crossing
  ahb_slave u_ahb_slave (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_sync_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .cfg_eps        (cfg_eps),
    .cfg_c0         (cfg_c0),
    .cfg_c1         (cfg_c1),
    .cfg_grid       (cfg_grid),
    .start_kind     (start_kind),
    .start_parity   (start_parity),
    .start_issue    (start_issue),
    .start_free     (start_free),
    .start_done     (start_done),
    .start_accepted (start_accepted),
    .core_in_reset  (core_reset_status),
    .sweep_busy     (sweep_busy),
    .done_event     (done_event),
    .drop_event     (drop_event),
    .drop_count     (drop_count)
  );

  fabric_to_core u_fabric_to_core (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_sync_n),
    .start_issue       (start_issue),
    .start_kind        (start_kind),
    .start_parity      (start_parity),
    .cfg_eps           (cfg_eps),
    .cfg_c0            (cfg_c0),
    .cfg_c1            (cfg_c1),
    .cfg_grid          (cfg_grid),
    .start_free        (start_free),
    .start_done        (start_done),
    .start_accepted    (start_accepted),
    .core_reset_status (core_reset_status),
    .sweep_busy        (sweep_busy),
    .done_event        (done_event),
    .drop_event        (drop_event),
    .drop_count        (drop_count),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .core_in_reset     (core_in_reset),
    .sweep_active      (seq_sweep_active),
    .sweep_end         (sweep_end),
    .drop_step         (drop_step),
    .drop_gray         (drop_gray),
    .sweep_start       (sweep_start),
    .sweep_kind        (sweep_kind),
    .sweep_parity      (sweep_parity),
    .seq_grid          (seq_grid),
    .seq_eps           (seq_eps),
    .seq_c0            (seq_c0),
    .seq_c1            (seq_c1)
  );

  // sweep control
  sweep_sequencer u_sweep_sequencer (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .sweep_start      (sweep_start),
    .sweep_kind       (sweep_kind),
    .sweep_parity     (sweep_parity),
    .sweep_end        (sweep_end),
    .seq_sweep_active (seq_sweep_active),
    .seq_cmd_valid    (seq_cmd_valid),
    .seq_cmd_kind     (seq_cmd_kind),
    .seq_cmd_parity   (seq_cmd_parity),
    .seq_cmd_group    (seq_cmd_group),
    .group_done       (group_done)
  );

  sequencer_stages u_sequencer_stages (
    .core_clk            (core_clk),
    .core_release_n      (core_sync_n),
    .seq_grid            (seq_grid),
    .seq_eps             (seq_eps),
    .seq_c0              (seq_c0),
    .seq_c1              (seq_c1),
    .seq_sweep_active    (seq_sweep_active),
    .seq_cmd_valid       (seq_cmd_valid),
    .seq_cmd_kind        (seq_cmd_kind),
    .seq_cmd_parity      (seq_cmd_parity),
    .seq_cmd_group       (seq_cmd_group),
    .group_done          (group_done),
    .drop                (drop),
    .column_rst_n        (column_rst_n),
    .column_grid         (column_grid),
    .column_eps          (column_eps),
    .column_c0           (column_c0),
    .column_c1           (column_c1),
    .column_sweep_active (column_sweep_active),
    .column_cmd_valid    (column_cmd_valid),
    .column_cmd_kind     (column_cmd_kind),
    .column_cmd_parity   (column_cmd_parity),
    .column_cmd_group    (column_cmd_group),
    .partition_done      (seq_group_done),
    .partition_drop      (seq_drop)
  );

  // spine
  // the crossbar stands between columns 1 and 2
  halo_xbar u_halo_xbar (
    .core_clk      (core_clk),
    .core_rst_n    (column_rst_n[2]),
    .scan_enable   (scan_enable),
    .req_in_valid  (req_out_valid),
    .req_in_ready  (req_out_ready),
    .req_in_dest   (req_out_dest),
    .req_in_tag    (req_out_tag),
    .req_in_addr   (req_out_addr),
    .req_out_valid (req_in_valid),
    .req_out_ready (req_in_ready),
    .req_out_src   (req_in_src),
    .req_out_tag   (req_in_tag),
    .req_out_addr  (req_in_addr),
    .rsp_in_valid  (rsp_out_valid),
    .rsp_in_ready  (rsp_out_ready),
    .rsp_in_dest   (rsp_out_dest),
    .rsp_in_tag    (rsp_out_tag),
    .rsp_in_last   (rsp_out_last),
    .rsp_in_data   (rsp_out_data),
    .rsp_out_valid (rsp_in_valid),
    .rsp_out_ready (rsp_in_ready),
    .rsp_out_tag   (rsp_in_tag),
    .rsp_out_last  (rsp_in_last),
    .rsp_out_data  (rsp_in_data)
  );

  stream_dist u_stream_dist (
    .core_clk         (core_clk),
    .core_rst_n       (column_rst_n),
    .core_in_reset    (core_in_reset),
    .scan_enable      (scan_enable),
    .stream_in_valid  (stream_in_valid),
    .stream_in_ready  (stream_in_ready),
    .stream_in_data   (stream_in_data),
    .stream_out_valid (stream_out_valid),
    .stream_out_ready (stream_out_ready),
    .stream_out_data  (stream_out_data),
    .part_in_valid    (part_in_valid),
    .part_in_ready    (part_in_ready),
    .part_in_data     (part_in_data),
    .part_out_valid   (part_out_valid),
    .part_out_ready   (part_out_ready),
    .part_out_data    (part_out_data),
    .drop             (drop),
    .drop_step        (drop_step),
    .drop_gray        (drop_gray)
  );

  // partitions
  gfi_partition u_partition_0 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[0]),
    .stream_in_valid    (part_in_valid[0]),
    .stream_in_ready    (part_in_ready[0]),
    .stream_in_data     (part_in_data[255:0]),
    .stream_out_valid   (part_out_valid[0]),
    .stream_out_ready   (part_out_ready[0]),
    .stream_out_data    (part_out_data[255:0]),
    .halo_req_out_valid (req_out_valid[0]),
    .halo_req_out_ready (req_out_ready[0]),
    .halo_req_out_dest  (req_out_dest[2:0]),
    .halo_req_out_tag   (req_out_tag[1:0]),
    .halo_req_out_addr  (req_out_addr[8:0]),
    .halo_req_in_valid  (req_in_valid[0]),
    .halo_req_in_ready  (req_in_ready[0]),
    .halo_req_in_src    (req_in_src[2:0]),
    .halo_req_in_tag    (req_in_tag[1:0]),
    .halo_req_in_addr   (req_in_addr[8:0]),
    .halo_rsp_out_valid (rsp_out_valid[0]),
    .halo_rsp_out_ready (rsp_out_ready[0]),
    .halo_rsp_out_dest  (rsp_out_dest[2:0]),
    .halo_rsp_out_tag   (rsp_out_tag[1:0]),
    .halo_rsp_out_last  (rsp_out_last[0]),
    .halo_rsp_out_data  (rsp_out_data[127:0]),
    .halo_rsp_in_valid  (rsp_in_valid[0]),
    .halo_rsp_in_ready  (rsp_in_ready[0]),
    .halo_rsp_in_tag    (rsp_in_tag[1:0]),
    .halo_rsp_in_last   (rsp_in_last[0]),
    .halo_rsp_in_data   (rsp_in_data[127:0]),
    .seq_partition_id   (3'd0),
    .seq_grid           (column_grid[7:0]),
    .seq_eps            (column_eps[23:0]),
    .seq_c0             (column_c0[23:0]),
    .seq_c1             (column_c1[23:0]),
    .seq_sweep_active   (column_sweep_active[0]),
    .seq_cmd_valid      (column_cmd_valid[0]),
    .seq_cmd_kind       (column_cmd_kind[0]),
    .seq_cmd_parity     (column_cmd_parity[0]),
    .seq_cmd_group      (column_cmd_group[1:0]),
    .seq_group_done     (seq_group_done[0]),
    .seq_drop           (seq_drop[0]),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:8]),
    .scan_out           (partition_scan_out[15:0])
  );

  gfi_partition u_partition_1 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[1]),
    .stream_in_valid    (part_in_valid[1]),
    .stream_in_ready    (part_in_ready[1]),
    .stream_in_data     (part_in_data[511:256]),
    .stream_out_valid   (part_out_valid[1]),
    .stream_out_ready   (part_out_ready[1]),
    .stream_out_data    (part_out_data[511:256]),
    .halo_req_out_valid (req_out_valid[1]),
    .halo_req_out_ready (req_out_ready[1]),
    .halo_req_out_dest  (req_out_dest[5:3]),
    .halo_req_out_tag   (req_out_tag[3:2]),
    .halo_req_out_addr  (req_out_addr[17:9]),
    .halo_req_in_valid  (req_in_valid[1]),
    .halo_req_in_ready  (req_in_ready[1]),
    .halo_req_in_src    (req_in_src[5:3]),
    .halo_req_in_tag    (req_in_tag[3:2]),
    .halo_req_in_addr   (req_in_addr[17:9]),
    .halo_rsp_out_valid (rsp_out_valid[1]),
    .halo_rsp_out_ready (rsp_out_ready[1]),
    .halo_rsp_out_dest  (rsp_out_dest[5:3]),
    .halo_rsp_out_tag   (rsp_out_tag[3:2]),
    .halo_rsp_out_last  (rsp_out_last[1]),
    .halo_rsp_out_data  (rsp_out_data[255:128]),
    .halo_rsp_in_valid  (rsp_in_valid[1]),
    .halo_rsp_in_ready  (rsp_in_ready[1]),
    .halo_rsp_in_tag    (rsp_in_tag[3:2]),
    .halo_rsp_in_last   (rsp_in_last[1]),
    .halo_rsp_in_data   (rsp_in_data[255:128]),
    .seq_partition_id   (3'd1),
    .seq_grid           (column_grid[15:8]),
    .seq_eps            (column_eps[47:24]),
    .seq_c0             (column_c0[47:24]),
    .seq_c1             (column_c1[47:24]),
    .seq_sweep_active   (column_sweep_active[1]),
    .seq_cmd_valid      (column_cmd_valid[1]),
    .seq_cmd_kind       (column_cmd_kind[1]),
    .seq_cmd_parity     (column_cmd_parity[1]),
    .seq_cmd_group      (column_cmd_group[3:2]),
    .seq_group_done     (seq_group_done[1]),
    .seq_drop           (seq_drop[1]),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[39:24]),
    .scan_out           (partition_scan_out[31:16])
  );

  gfi_partition u_partition_2 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[2]),
    .stream_in_valid    (part_in_valid[2]),
    .stream_in_ready    (part_in_ready[2]),
    .stream_in_data     (part_in_data[767:512]),
    .stream_out_valid   (part_out_valid[2]),
    .stream_out_ready   (part_out_ready[2]),
    .stream_out_data    (part_out_data[767:512]),
    .halo_req_out_valid (req_out_valid[2]),
    .halo_req_out_ready (req_out_ready[2]),
    .halo_req_out_dest  (req_out_dest[8:6]),
    .halo_req_out_tag   (req_out_tag[5:4]),
    .halo_req_out_addr  (req_out_addr[26:18]),
    .halo_req_in_valid  (req_in_valid[2]),
    .halo_req_in_ready  (req_in_ready[2]),
    .halo_req_in_src    (req_in_src[8:6]),
    .halo_req_in_tag    (req_in_tag[5:4]),
    .halo_req_in_addr   (req_in_addr[26:18]),
    .halo_rsp_out_valid (rsp_out_valid[2]),
    .halo_rsp_out_ready (rsp_out_ready[2]),
    .halo_rsp_out_dest  (rsp_out_dest[8:6]),
    .halo_rsp_out_tag   (rsp_out_tag[5:4]),
    .halo_rsp_out_last  (rsp_out_last[2]),
    .halo_rsp_out_data  (rsp_out_data[383:256]),
    .halo_rsp_in_valid  (rsp_in_valid[2]),
    .halo_rsp_in_ready  (rsp_in_ready[2]),
    .halo_rsp_in_tag    (rsp_in_tag[5:4]),
    .halo_rsp_in_last   (rsp_in_last[2]),
    .halo_rsp_in_data   (rsp_in_data[383:256]),
    .seq_partition_id   (3'd2),
    .seq_grid           (column_grid[23:16]),
    .seq_eps            (column_eps[71:48]),
    .seq_c0             (column_c0[71:48]),
    .seq_c1             (column_c1[71:48]),
    .seq_sweep_active   (column_sweep_active[2]),
    .seq_cmd_valid      (column_cmd_valid[2]),
    .seq_cmd_kind       (column_cmd_kind[2]),
    .seq_cmd_parity     (column_cmd_parity[2]),
    .seq_cmd_group      (column_cmd_group[5:4]),
    .seq_group_done     (seq_group_done[2]),
    .seq_drop           (seq_drop[2]),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[55:40]),
    .scan_out           (partition_scan_out[47:32])
  );

  gfi_partition u_partition_3 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[3]),
    .stream_in_valid    (part_in_valid[3]),
    .stream_in_ready    (part_in_ready[3]),
    .stream_in_data     (part_in_data[1023:768]),
    .stream_out_valid   (part_out_valid[3]),
    .stream_out_ready   (part_out_ready[3]),
    .stream_out_data    (part_out_data[1023:768]),
    .halo_req_out_valid (req_out_valid[3]),
    .halo_req_out_ready (req_out_ready[3]),
    .halo_req_out_dest  (req_out_dest[11:9]),
    .halo_req_out_tag   (req_out_tag[7:6]),
    .halo_req_out_addr  (req_out_addr[35:27]),
    .halo_req_in_valid  (req_in_valid[3]),
    .halo_req_in_ready  (req_in_ready[3]),
    .halo_req_in_src    (req_in_src[11:9]),
    .halo_req_in_tag    (req_in_tag[7:6]),
    .halo_req_in_addr   (req_in_addr[35:27]),
    .halo_rsp_out_valid (rsp_out_valid[3]),
    .halo_rsp_out_ready (rsp_out_ready[3]),
    .halo_rsp_out_dest  (rsp_out_dest[11:9]),
    .halo_rsp_out_tag   (rsp_out_tag[7:6]),
    .halo_rsp_out_last  (rsp_out_last[3]),
    .halo_rsp_out_data  (rsp_out_data[511:384]),
    .halo_rsp_in_valid  (rsp_in_valid[3]),
    .halo_rsp_in_ready  (rsp_in_ready[3]),
    .halo_rsp_in_tag    (rsp_in_tag[7:6]),
    .halo_rsp_in_last   (rsp_in_last[3]),
    .halo_rsp_in_data   (rsp_in_data[511:384]),
    .seq_partition_id   (3'd3),
    .seq_grid           (column_grid[31:24]),
    .seq_eps            (column_eps[95:72]),
    .seq_c0             (column_c0[95:72]),
    .seq_c1             (column_c1[95:72]),
    .seq_sweep_active   (column_sweep_active[3]),
    .seq_cmd_valid      (column_cmd_valid[3]),
    .seq_cmd_kind       (column_cmd_kind[3]),
    .seq_cmd_parity     (column_cmd_parity[3]),
    .seq_cmd_group      (column_cmd_group[7:6]),
    .seq_group_done     (seq_group_done[3]),
    .seq_drop           (seq_drop[3]),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[71:56]),
    .scan_out           (partition_scan_out[63:48])
  );

  gfi_partition u_partition_4 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[0]),
    .stream_in_valid    (part_in_valid[4]),
    .stream_in_ready    (part_in_ready[4]),
    .stream_in_data     (part_in_data[1279:1024]),
    .stream_out_valid   (part_out_valid[4]),
    .stream_out_ready   (part_out_ready[4]),
    .stream_out_data    (part_out_data[1279:1024]),
    .halo_req_out_valid (req_out_valid[4]),
    .halo_req_out_ready (req_out_ready[4]),
    .halo_req_out_dest  (req_out_dest[14:12]),
    .halo_req_out_tag   (req_out_tag[9:8]),
    .halo_req_out_addr  (req_out_addr[44:36]),
    .halo_req_in_valid  (req_in_valid[4]),
    .halo_req_in_ready  (req_in_ready[4]),
    .halo_req_in_src    (req_in_src[14:12]),
    .halo_req_in_tag    (req_in_tag[9:8]),
    .halo_req_in_addr   (req_in_addr[44:36]),
    .halo_rsp_out_valid (rsp_out_valid[4]),
    .halo_rsp_out_ready (rsp_out_ready[4]),
    .halo_rsp_out_dest  (rsp_out_dest[14:12]),
    .halo_rsp_out_tag   (rsp_out_tag[9:8]),
    .halo_rsp_out_last  (rsp_out_last[4]),
    .halo_rsp_out_data  (rsp_out_data[639:512]),
    .halo_rsp_in_valid  (rsp_in_valid[4]),
    .halo_rsp_in_ready  (rsp_in_ready[4]),
    .halo_rsp_in_tag    (rsp_in_tag[9:8]),
    .halo_rsp_in_last   (rsp_in_last[4]),
    .halo_rsp_in_data   (rsp_in_data[639:512]),
    .seq_partition_id   (3'd4),
    .seq_grid           (column_grid[7:0]),
    .seq_eps            (column_eps[23:0]),
    .seq_c0             (column_c0[23:0]),
    .seq_c1             (column_c1[23:0]),
    .seq_sweep_active   (column_sweep_active[0]),
    .seq_cmd_valid      (column_cmd_valid[0]),
    .seq_cmd_kind       (column_cmd_kind[0]),
    .seq_cmd_parity     (column_cmd_parity[0]),
    .seq_cmd_group      (column_cmd_group[1:0]),
    .seq_group_done     (seq_group_done[4]),
    .seq_drop           (seq_drop[4]),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[87:72]),
    .scan_out           (partition_scan_out[79:64])
  );

  gfi_partition u_partition_5 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[1]),
    .stream_in_valid    (part_in_valid[5]),
    .stream_in_ready    (part_in_ready[5]),
    .stream_in_data     (part_in_data[1535:1280]),
    .stream_out_valid   (part_out_valid[5]),
    .stream_out_ready   (part_out_ready[5]),
    .stream_out_data    (part_out_data[1535:1280]),
    .halo_req_out_valid (req_out_valid[5]),
    .halo_req_out_ready (req_out_ready[5]),
    .halo_req_out_dest  (req_out_dest[17:15]),
    .halo_req_out_tag   (req_out_tag[11:10]),
    .halo_req_out_addr  (req_out_addr[53:45]),
    .halo_req_in_valid  (req_in_valid[5]),
    .halo_req_in_ready  (req_in_ready[5]),
    .halo_req_in_src    (req_in_src[17:15]),
    .halo_req_in_tag    (req_in_tag[11:10]),
    .halo_req_in_addr   (req_in_addr[53:45]),
    .halo_rsp_out_valid (rsp_out_valid[5]),
    .halo_rsp_out_ready (rsp_out_ready[5]),
    .halo_rsp_out_dest  (rsp_out_dest[17:15]),
    .halo_rsp_out_tag   (rsp_out_tag[11:10]),
    .halo_rsp_out_last  (rsp_out_last[5]),
    .halo_rsp_out_data  (rsp_out_data[767:640]),
    .halo_rsp_in_valid  (rsp_in_valid[5]),
    .halo_rsp_in_ready  (rsp_in_ready[5]),
    .halo_rsp_in_tag    (rsp_in_tag[11:10]),
    .halo_rsp_in_last   (rsp_in_last[5]),
    .halo_rsp_in_data   (rsp_in_data[767:640]),
    .seq_partition_id   (3'd5),
    .seq_grid           (column_grid[15:8]),
    .seq_eps            (column_eps[47:24]),
    .seq_c0             (column_c0[47:24]),
    .seq_c1             (column_c1[47:24]),
    .seq_sweep_active   (column_sweep_active[1]),
    .seq_cmd_valid      (column_cmd_valid[1]),
    .seq_cmd_kind       (column_cmd_kind[1]),
    .seq_cmd_parity     (column_cmd_parity[1]),
    .seq_cmd_group      (column_cmd_group[3:2]),
    .seq_group_done     (seq_group_done[5]),
    .seq_drop           (seq_drop[5]),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[103:88]),
    .scan_out           (partition_scan_out[95:80])
  );

  gfi_partition u_partition_6 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[2]),
    .stream_in_valid    (part_in_valid[6]),
    .stream_in_ready    (part_in_ready[6]),
    .stream_in_data     (part_in_data[1791:1536]),
    .stream_out_valid   (part_out_valid[6]),
    .stream_out_ready   (part_out_ready[6]),
    .stream_out_data    (part_out_data[1791:1536]),
    .halo_req_out_valid (req_out_valid[6]),
    .halo_req_out_ready (req_out_ready[6]),
    .halo_req_out_dest  (req_out_dest[20:18]),
    .halo_req_out_tag   (req_out_tag[13:12]),
    .halo_req_out_addr  (req_out_addr[62:54]),
    .halo_req_in_valid  (req_in_valid[6]),
    .halo_req_in_ready  (req_in_ready[6]),
    .halo_req_in_src    (req_in_src[20:18]),
    .halo_req_in_tag    (req_in_tag[13:12]),
    .halo_req_in_addr   (req_in_addr[62:54]),
    .halo_rsp_out_valid (rsp_out_valid[6]),
    .halo_rsp_out_ready (rsp_out_ready[6]),
    .halo_rsp_out_dest  (rsp_out_dest[20:18]),
    .halo_rsp_out_tag   (rsp_out_tag[13:12]),
    .halo_rsp_out_last  (rsp_out_last[6]),
    .halo_rsp_out_data  (rsp_out_data[895:768]),
    .halo_rsp_in_valid  (rsp_in_valid[6]),
    .halo_rsp_in_ready  (rsp_in_ready[6]),
    .halo_rsp_in_tag    (rsp_in_tag[13:12]),
    .halo_rsp_in_last   (rsp_in_last[6]),
    .halo_rsp_in_data   (rsp_in_data[895:768]),
    .seq_partition_id   (3'd6),
    .seq_grid           (column_grid[23:16]),
    .seq_eps            (column_eps[71:48]),
    .seq_c0             (column_c0[71:48]),
    .seq_c1             (column_c1[71:48]),
    .seq_sweep_active   (column_sweep_active[2]),
    .seq_cmd_valid      (column_cmd_valid[2]),
    .seq_cmd_kind       (column_cmd_kind[2]),
    .seq_cmd_parity     (column_cmd_parity[2]),
    .seq_cmd_group      (column_cmd_group[5:4]),
    .seq_group_done     (seq_group_done[6]),
    .seq_drop           (seq_drop[6]),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[119:104]),
    .scan_out           (partition_scan_out[111:96])
  );

  gfi_partition u_partition_7 (
    .core_clk           (core_clk),
    .core_rst_n         (column_rst_n[3]),
    .stream_in_valid    (part_in_valid[7]),
    .stream_in_ready    (part_in_ready[7]),
    .stream_in_data     (part_in_data[2047:1792]),
    .stream_out_valid   (part_out_valid[7]),
    .stream_out_ready   (part_out_ready[7]),
    .stream_out_data    (part_out_data[2047:1792]),
    .halo_req_out_valid (req_out_valid[7]),
    .halo_req_out_ready (req_out_ready[7]),
    .halo_req_out_dest  (req_out_dest[23:21]),
    .halo_req_out_tag   (req_out_tag[15:14]),
    .halo_req_out_addr  (req_out_addr[71:63]),
    .halo_req_in_valid  (req_in_valid[7]),
    .halo_req_in_ready  (req_in_ready[7]),
    .halo_req_in_src    (req_in_src[23:21]),
    .halo_req_in_tag    (req_in_tag[15:14]),
    .halo_req_in_addr   (req_in_addr[71:63]),
    .halo_rsp_out_valid (rsp_out_valid[7]),
    .halo_rsp_out_ready (rsp_out_ready[7]),
    .halo_rsp_out_dest  (rsp_out_dest[23:21]),
    .halo_rsp_out_tag   (rsp_out_tag[15:14]),
    .halo_rsp_out_last  (rsp_out_last[7]),
    .halo_rsp_out_data  (rsp_out_data[1023:896]),
    .halo_rsp_in_valid  (rsp_in_valid[7]),
    .halo_rsp_in_ready  (rsp_in_ready[7]),
    .halo_rsp_in_tag    (rsp_in_tag[15:14]),
    .halo_rsp_in_last   (rsp_in_last[7]),
    .halo_rsp_in_data   (rsp_in_data[1023:896]),
    .seq_partition_id   (3'd7),
    .seq_grid           (column_grid[31:24]),
    .seq_eps            (column_eps[95:72]),
    .seq_c0             (column_c0[95:72]),
    .seq_c1             (column_c1[95:72]),
    .seq_sweep_active   (column_sweep_active[3]),
    .seq_cmd_valid      (column_cmd_valid[3]),
    .seq_cmd_kind       (column_cmd_kind[3]),
    .seq_cmd_parity     (column_cmd_parity[3]),
    .seq_cmd_group      (column_cmd_group[7:6]),
    .seq_group_done     (seq_group_done[7]),
    .seq_drop           (seq_drop[7]),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in[135:120]),
    .scan_out           (partition_scan_out[127:112])
  );

  // partition scan outputs
  // Each partition chain gets one flop between its partition and the east pins, which lie about 900 um away
  // for the west columns. These flops lengthen the partition chains and stay out of the top's own chains.
  always @(posedge core_clk) begin
    scan_retime <= partition_scan_out;
  end

  assign scan_out[135:8] = scan_retime;

  // the top's own chains are inserted in layout
  assign scan_out[7:0] = 8'd0;

endmodule
