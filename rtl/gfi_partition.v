module gfi_partition #(
    parameter LANES = 1
) (
    input          core_clk,
    input          core_rst_n,

    input          stream_in_valid,
    output         stream_in_ready,
    input  [255:0] stream_in_data,
    output         stream_out_valid,
    input          stream_out_ready,
    output [255:0] stream_out_data,

    output         halo_req_out_valid,
    input          halo_req_out_ready,
    output [2:0]   halo_req_out_dest,
    output [1:0]   halo_req_out_tag,
    output [8:0]   halo_req_out_addr,
    input          halo_req_in_valid,
    output         halo_req_in_ready,
    input  [2:0]   halo_req_in_src,
    input  [1:0]   halo_req_in_tag,
    input  [8:0]   halo_req_in_addr,
    output         halo_rsp_out_valid,
    input          halo_rsp_out_ready,
    output [2:0]   halo_rsp_out_dest,
    output [1:0]   halo_rsp_out_tag,
    output         halo_rsp_out_last,
    output [127:0] halo_rsp_out_data,
    input          halo_rsp_in_valid,
    output         halo_rsp_in_ready,
    input  [1:0]   halo_rsp_in_tag,
    input          halo_rsp_in_last,
    input  [127:0] halo_rsp_in_data,

    input  [2:0]   seq_partition_id,
    input  [7:0]   seq_grid,
    input  [23:0]  seq_eps,
    input  [23:0]  seq_c0,
    input  [23:0]  seq_c1,
    input          seq_sweep_active,
    input          seq_cmd_valid,
    input          seq_cmd_kind,
    input          seq_cmd_parity,
    input  [1:0]   seq_cmd_group,
    output         seq_group_done,
    output         seq_drop,

    input          scan_enable,
    input          test_mode,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

wire         sweep_started;
wire         sweep_kind;
wire         sweep_parity;
wire [1:0]   sweep_group;
wire         engine_start;
wire         engine_done;
wire         computing;
wire         draining;
wire         slots_full;
wire         drain_done;

wire         port_mom_ce;
wire         port_mom_we;
wire [5:0]   port_mom_addr;
wire [255:0] port_mom_wdata;
wire         engine_mom_ce;
wire         engine_mom_we;
wire [5:0]   engine_mom_addr;
wire [255:0] engine_mom_wdata;
wire [255:0] mom_rdata;

wire         rd_valid;
wire         rd_ready;
wire [1:0]   rd_mu;
wire [6:0]   rd_site;
wire [107:0] rd_row0;
wire [107:0] rd_row1;
wire         rd_done;
wire         srv_valid;
wire         srv_ready;
wire [1:0]   srv_mu;
wire [6:0]   srv_site;
wire [127:0] srv_data;
wire         srv_data_valid;
wire         srv_data_last;
wire         ld_valid;
wire         ld_ready;
wire [1:0]   ld_mu;
wire [6:0]   ld_site;
wire [107:0] ld_row0;
wire [107:0] ld_row1;
wire         wb_valid;
wire         wb_ready;
wire [1:0]   wb_mu;
wire [7:0]   wb_addr;
wire [107:0] wb_data;
wire         dr_valid;
wire         dr_ready;
wire [1:0]   dr_mu;
wire [6:0]   dr_site;
wire [107:0] dr_row0;
wire [107:0] dr_row1;
wire         dr_done;

wire         halo_valid;
wire         halo_ready;
wire [2:0]   halo_partition;
wire [1:0]   halo_mu;
wire [6:0]   halo_site;
wire         halo_rsp_valid;
wire         halo_rsp_ready;
wire [107:0] halo_row0;
wire [107:0] halo_row1;

// sequencer port registers
// The stream port sees the sweep state a cycle late, so neither its bank write decision nor stream_in_ready
// depends on the sequencer's wire. The partition number is a static tie.
reg          sweep_active_port;
reg  [2:0]   partition_id_port;

always @(posedge core_clk) begin
    if (!core_rst_n) begin
        sweep_active_port <= 1'b0;
    end else begin
        sweep_active_port <= seq_sweep_active;
    end
end

always @(posedge core_clk) begin
    partition_id_port <= seq_partition_id;
end

partition_ctrl u_ctrl (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cmd_valid     (seq_cmd_valid),
    .cmd_kind      (seq_cmd_kind),
    .cmd_parity    (seq_cmd_parity),
    .cmd_group     (seq_cmd_group),
    .sweep_active  (seq_sweep_active),
    .group_done    (seq_group_done),
    .slots_full    (slots_full),
    .engine_done   (engine_done),
    .drain_done    (drain_done),
    .sweep_started (sweep_started),
    .sweep_kind    (sweep_kind),
    .sweep_parity  (sweep_parity),
    .sweep_group   (sweep_group),
    .engine_start  (engine_start),
    .computing     (computing),
    .draining      (draining)
);

stream_port u_stream (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable),
    .stream_in_valid  (stream_in_valid),
    .stream_in_ready  (stream_in_ready),
    .stream_in_data   (stream_in_data),
    .stream_out_valid (stream_out_valid),
    .stream_out_ready (stream_out_ready),
    .stream_out_data  (stream_out_data),
    .partition_id     (partition_id_port),
    .sweep_active     (sweep_active_port),
    .beat_drop        (seq_drop),
    .group_start      (seq_cmd_valid),
    .sweep_started    (sweep_started),
    .sweep_kind       (sweep_kind),
    .sweep_parity     (sweep_parity),
    .sweep_group      (sweep_group),
    .draining         (draining),
    .slots_full       (slots_full),
    .drain_done       (drain_done),
    .mom_ce           (port_mom_ce),
    .mom_we           (port_mom_we),
    .mom_addr         (port_mom_addr),
    .mom_wdata        (port_mom_wdata),
    .mom_rdata        (mom_rdata),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_mu            (ld_mu),
    .ld_site          (ld_site),
    .ld_row0          (ld_row0),
    .ld_row1          (ld_row1),
    .dr_valid         (dr_valid),
    .dr_ready         (dr_ready),
    .dr_mu            (dr_mu),
    .dr_site          (dr_site),
    .dr_row0          (dr_row0),
    .dr_row1          (dr_row1),
    .dr_done          (dr_done)
);

// momentum stage, owned by the engine during compute
wire         mom_ce = computing ? engine_mom_ce : port_mom_ce;
wire         mom_we = computing ? engine_mom_we : port_mom_we;
wire [5:0]   mom_addr = computing ? engine_mom_addr : port_mom_addr;
wire [255:0] mom_wdata = computing ? engine_mom_wdata : port_mom_wdata;

sram_64x256 momentum_stage (
    .clk   (core_clk),
    .ce    (mom_ce),
    .we    (mom_we),
    .addr  (mom_addr),
    .wdata (mom_wdata),
    .rdata (mom_rdata)
);

link_read u_link_read (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_mu          (rd_mu),
    .rd_site        (rd_site),
    .rd_row0        (rd_row0),
    .rd_row1        (rd_row1),
    .rd_done        (rd_done),
    .srv_valid      (srv_valid),
    .srv_ready      (srv_ready),
    .srv_mu         (srv_mu),
    .srv_site       (srv_site),
    .srv_data       (srv_data),
    .srv_data_valid (srv_data_valid),
    .srv_data_last  (srv_data_last),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_mu          (ld_mu),
    .ld_site        (ld_site),
    .ld_row0        (ld_row0),
    .ld_row1        (ld_row1),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_mu          (wb_mu),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .dr_valid       (dr_valid),
    .dr_ready       (dr_ready),
    .dr_mu          (dr_mu),
    .dr_site        (dr_site),
    .dr_row0        (dr_row0),
    .dr_row1        (dr_row1),
    .dr_done        (dr_done)
);

// configuration port registers
// The shadow configuration is stable from the start of a sweep, long before the first group reaches the engine,
// so one register stage here takes the spine wire out of the engine's operand paths.
reg [7:0]  grid_port;
reg [23:0] eps_port;
reg [23:0] c0_port;
reg [23:0] c1_port;

always @(posedge core_clk) begin
    grid_port <= seq_grid;
    eps_port <= seq_eps;
    c0_port <= seq_c0;
    c1_port <= seq_c1;
end

staple_engine #(
    .LANES (LANES)
) u_engine (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable),
    .start          (engine_start),
    .kind           (sweep_kind),
    .parity         (sweep_parity),
    .group          (sweep_group),
    .done           (engine_done),
    .partition_id   (partition_id_port),
    .grid           (grid_port),
    .eps            (eps_port),
    .c0             (c0_port),
    .c1             (c1_port),
    .mom_ce         (engine_mom_ce),
    .mom_we         (engine_mom_we),
    .mom_addr       (engine_mom_addr),
    .mom_wdata      (engine_mom_wdata),
    .mom_rdata      (mom_rdata),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_mu          (rd_mu),
    .rd_site        (rd_site),
    .rd_row0        (rd_row0),
    .rd_row1        (rd_row1),
    .rd_done        (rd_done),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_mu          (wb_mu),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .halo_valid     (halo_valid),
    .halo_ready     (halo_ready),
    .halo_partition (halo_partition),
    .halo_mu        (halo_mu),
    .halo_site      (halo_site),
    .halo_rsp_valid (halo_rsp_valid),
    .halo_rsp_ready (halo_rsp_ready),
    .halo_row0      (halo_row0),
    .halo_row1      (halo_row1)
);

halo_client u_halo_client (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .req_valid          (halo_valid),
    .req_ready          (halo_ready),
    .req_partition      (halo_partition),
    .req_mu             (halo_mu),
    .req_site           (halo_site),
    .rsp_valid          (halo_rsp_valid),
    .rsp_ready          (halo_rsp_ready),
    .rsp_row0           (halo_row0),
    .rsp_row1           (halo_row1),
    .halo_req_out_valid (halo_req_out_valid),
    .halo_req_out_ready (halo_req_out_ready),
    .halo_req_out_dest  (halo_req_out_dest),
    .halo_req_out_tag   (halo_req_out_tag),
    .halo_req_out_addr  (halo_req_out_addr),
    .halo_rsp_in_valid  (halo_rsp_in_valid),
    .halo_rsp_in_ready  (halo_rsp_in_ready),
    .halo_rsp_in_tag    (halo_rsp_in_tag),
    .halo_rsp_in_last   (halo_rsp_in_last),
    .halo_rsp_in_data   (halo_rsp_in_data)
);

halo_server u_halo_server (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .halo_req_in_valid  (halo_req_in_valid),
    .halo_req_in_ready  (halo_req_in_ready),
    .halo_req_in_src    (halo_req_in_src),
    .halo_req_in_tag    (halo_req_in_tag),
    .halo_req_in_addr   (halo_req_in_addr),
    .halo_rsp_out_valid (halo_rsp_out_valid),
    .halo_rsp_out_ready (halo_rsp_out_ready),
    .halo_rsp_out_dest  (halo_rsp_out_dest),
    .halo_rsp_out_tag   (halo_rsp_out_tag),
    .halo_rsp_out_last  (halo_rsp_out_last),
    .halo_rsp_out_data  (halo_rsp_out_data),
    .srv_valid          (srv_valid),
    .srv_ready          (srv_ready),
    .srv_mu             (srv_mu),
    .srv_site           (srv_site),
    .srv_data           (srv_data),
    .srv_data_valid     (srv_data_valid),
    .srv_data_last      (srv_data_last)
);

// chains are stitched in layout
assign scan_out = 16'd0;

endmodule
