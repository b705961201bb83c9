`timescale 1ps / 1ps
module reset_partition_tb;

localparam CORE_PERIOD = 909;
localparam CORE_RESET_CYCLES = 32;
localparam CHECK_CYCLES = 100;

reg core_clk = 1'b0;
reg core_rst_n = 1'b0;

wire         stream_in_ready;
wire         stream_out_valid;
wire [255:0] stream_out_data;
wire         halo_req_out_valid;
wire [2:0]   halo_req_out_dest;
wire [1:0]   halo_req_out_tag;
wire [8:0]   halo_req_out_addr;
wire         halo_req_in_ready;
wire         halo_rsp_out_valid;
wire [2:0]   halo_rsp_out_dest;
wire [1:0]   halo_rsp_out_tag;
wire         halo_rsp_out_last;
wire [127:0] halo_rsp_out_data;
wire         halo_rsp_in_ready;
wire         seq_group_done;
wire         seq_drop;
wire [15:0]  scan_out;

// inputs idle, outputs free to move
gfi_partition dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .stream_in_valid    (1'b0),
    .stream_in_ready    (stream_in_ready),
    .stream_in_data     (256'd0),
    .stream_out_valid   (stream_out_valid),
    .stream_out_ready   (1'b1),
    .stream_out_data    (stream_out_data),
    .halo_req_out_valid (halo_req_out_valid),
    .halo_req_out_ready (1'b1),
    .halo_req_out_dest  (halo_req_out_dest),
    .halo_req_out_tag   (halo_req_out_tag),
    .halo_req_out_addr  (halo_req_out_addr),
    .halo_req_in_valid  (1'b0),
    .halo_req_in_ready  (halo_req_in_ready),
    .halo_req_in_src    (3'd0),
    .halo_req_in_tag    (2'd0),
    .halo_req_in_addr   (9'd0),
    .halo_rsp_out_valid (halo_rsp_out_valid),
    .halo_rsp_out_ready (1'b1),
    .halo_rsp_out_dest  (halo_rsp_out_dest),
    .halo_rsp_out_tag   (halo_rsp_out_tag),
    .halo_rsp_out_last  (halo_rsp_out_last),
    .halo_rsp_out_data  (halo_rsp_out_data),
    .halo_rsp_in_valid  (1'b0),
    .halo_rsp_in_ready  (halo_rsp_in_ready),
    .halo_rsp_in_tag    (2'd0),
    .halo_rsp_in_last   (1'b0),
    .halo_rsp_in_data   (128'd0),
    .seq_partition_id   (3'd0),
    .seq_grid           (8'h45),
    .seq_eps            (24'd0),
    .seq_c0             (24'd0),
    .seq_c1             (24'd0),
    .seq_sweep_active   (1'b0),
    .seq_cmd_valid      (1'b0),
    .seq_cmd_kind       (1'b0),
    .seq_cmd_parity     (1'b0),
    .seq_cmd_group      (2'd0),
    .seq_group_done     (seq_group_done),
    .seq_drop           (seq_drop),
    .scan_enable        (1'b0),
    .test_mode          (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
);

always #(CORE_PERIOD / 2) core_clk = ~core_clk;

// Control outputs are every output except the data buses that only a valid qualifies: stream_out_data
// (stream_out_valid), halo_req_out_dest, _tag and _addr (halo_req_out_valid), and halo_rsp_out_dest, _tag,
// _last and _data (halo_rsp_out_valid).
wire [23:0] control = {stream_in_ready, stream_out_valid, halo_req_out_valid, halo_req_in_ready,
                       halo_rsp_out_valid, halo_rsp_in_ready, seq_group_done, seq_drop, scan_out};
reg [8*40-1:0] names [0:23];
integer index;
integer cycle;
integer unknown;
reg [23:0] reported = 24'd0;

initial begin
    names[23] = "stream_in_ready";
    names[22] = "stream_out_valid";
    names[21] = "halo_req_out_valid";
    names[20] = "halo_req_in_ready";
    names[19] = "halo_rsp_out_valid";
    names[18] = "halo_rsp_in_ready";
    names[17] = "seq_group_done";
    names[16] = "seq_drop";
    for (index = 0; index < 16; index = index + 1)
        names[index] = "scan_out";
    unknown = 0;

    // every register starts unknown; the reset is asynchronous to the clock at the pin
    #(CORE_PERIOD / 4);
    unknown = 0;
    for (index = 0; index < 24; index = index + 1)
        if (control[index] !== 1'b0 && control[index] !== 1'b1)
            unknown = unknown + 1;
    $display("%0d of 24 control bits unknown at the start", unknown);
    unknown = 0;
    #(CORE_PERIOD * CORE_RESET_CYCLES + 300 - CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
        @(negedge core_clk);
        for (index = 0; index < 24; index = index + 1)
            if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
                unknown = unknown + 1;
                if (!reported[index])
                    $display("%0s is %b from core cycle %0d after core_rst_n rose", names[index], control[index],
                             cycle);
                reported[index] = 1'b1;
            end
    end
    if (unknown != 0)
        $display("RESET UNKNOWNS FAIL: gfi_partition, %0d unknown control samples", unknown);
    else
        $display("RESET UNKNOWNS PASS: gfi_partition, 24 control bits known for %0d core cycles after a %0d-cycle core reset",
                 CHECK_CYCLES, CORE_RESET_CYCLES);
    $finish;
end

endmodule
