`timescale 1ps / 1ps
module reset_top_tb;

localparam CORE_PERIOD = 909;
localparam FABRIC_PERIOD = 2000;
localparam CORE_RESET_CYCLES = 32;
localparam FABRIC_RESET_CYCLES = 16;
localparam CHECK_CYCLES = 100;

reg core_clk = 1'b0;
reg fabric_clk = 1'b0;
reg core_rst_n = 1'b1;
reg fabric_rst_n = 1'b1;

wire         stream_in_ready;
wire         stream_out_valid;
wire [255:0] stream_out_data;
wire [31:0]  ahb_hrdata;
wire         ahb_hreadyout;
wire         ahb_hresp;
wire         ahb_irq;
wire [135:0] scan_out;

// inputs idle, outputs free to move
gfi_top dut (
    .core_clk         (core_clk),
    .fabric_clk       (fabric_clk),
    .core_rst_n       (core_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .stream_in_valid  (1'b0),
    .stream_in_ready  (stream_in_ready),
    .stream_in_data   (256'd0),
    .stream_out_valid (stream_out_valid),
    .stream_out_ready (1'b1),
    .stream_out_data  (stream_out_data),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (8'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .scan_enable      (1'b0),
    .test_mode        (1'b0),
    .scan_in          (136'd0),
    .scan_out         (scan_out)
);

always #(CORE_PERIOD / 2) core_clk = ~core_clk;
always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

// Control outputs are every output except the data buses that a qualifier covers: stream_out_data
// (stream_out_valid) and ahb_hrdata (the data phase of a read with ahb_hreadyout high).
wire [2:0] core_control = {stream_in_ready, stream_out_valid, ^scan_out};
wire [2:0] fabric_control = {ahb_hreadyout, ahb_hresp, ahb_irq};
reg [8*20-1:0] core_names [0:2];
reg [8*20-1:0] fabric_names [0:2];
reg [8*120-1:0] order;
integer unknown;
reg [2:0] core_reported;
reg [2:0] fabric_reported;
integer index;

task check;
    input check_core;
    input check_fabric;
    input [8*40-1:0] after;
    integer cycle;
    begin
        core_reported = 3'd0;
        fabric_reported = 3'd0;
        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            for (index = 0; index < 3; index = index + 1) begin
                if (check_core && core_control[index] !== 1'b0 && core_control[index] !== 1'b1) begin
                    unknown = unknown + 1;
                    if (!core_reported[index])
                        $display("%0s is unknown from core cycle %0d after %0s", core_names[index], cycle, after);
                    core_reported[index] = 1'b1;
                end
                if (check_fabric && fabric_control[index] !== 1'b0 && fabric_control[index] !== 1'b1) begin
                    unknown = unknown + 1;
                    if (!fabric_reported[index])
                        $display("%0s is unknown from core cycle %0d after %0s", fabric_names[index], cycle, after);
                    fabric_reported[index] = 1'b1;
                end
            end
        end
    end
endtask

task core_reset;
    begin
        core_rst_n = 1'b0;
        #(CORE_PERIOD * CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
    end
endtask

task fabric_reset;
    begin
        fabric_rst_n = 1'b0;
        #(FABRIC_PERIOD * FABRIC_RESET_CYCLES);
        fabric_rst_n = 1'b1;
    end
endtask

initial begin
    core_names[2] = "stream_in_ready";
    core_names[1] = "stream_out_valid";
    core_names[0] = "scan_out";
    fabric_names[2] = "ahb_hreadyout";
    fabric_names[1] = "ahb_hresp";
    fabric_names[0] = "ahb_irq";
    unknown = 0;
    if (!$value$plusargs("order=%s", order))
        order = "together";

    // Every register starts unknown. A reset of one domain alone leaves the other domain unknown, so only
    // its own outputs are checked until the other domain has been reset too.
    #300;
    for (index = 0; index < 3; index = index + 1)
        unknown = unknown + (core_control[index] !== 1'b0 && core_control[index] !== 1'b1)
                          + (fabric_control[index] !== 1'b0 && fabric_control[index] !== 1'b1);
    $display("%0d of 6 control outputs unknown at the start", unknown);
    unknown = 0;
    if (order == "together") begin
        fork
            core_reset;
            fabric_reset;
        join
        check(1, 1, "both resets");
    end else if (order == "core_first") begin
        core_reset;
        check(1, 0, "core_rst_n alone");
        #(FABRIC_PERIOD / 3);
        fabric_reset;
        check(1, 1, "fabric_rst_n alone");
    end else if (order == "fabric_first") begin
        fabric_reset;
        check(0, 1, "fabric_rst_n alone");
        #(CORE_PERIOD / 3);
        core_reset;
        check(1, 1, "core_rst_n alone");
    end else begin
        $display("unknown order %0s", order);
        unknown = 1;
    end

    if (unknown != 0)
        $display("RESET UNKNOWNS FAIL: gfi_top order %0s, %0d unknown control samples", order, unknown);
    else
        $display("RESET UNKNOWNS PASS: gfi_top order %0s, control outputs known for %0d core cycles after each reset",
                 order, CHECK_CYCLES);
    $finish;
end

endmodule
