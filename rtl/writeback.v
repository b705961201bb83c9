module writeback (
    input          clk,
    input          rst_n,
    input          scan_enable,
    input          start,
    input  [1:0]   mu,
    input  [6:0]   site,
    input  [431:0] matrix,
    output         wb_valid,
    input          wb_ready,
    output [1:0]   wb_mu,
    output [7:0]   wb_addr,
    output [107:0] wb_data
);

reg  [1:0]   phase;
reg  [71:0]  rows_first;
reg  [71:0]  rows_second;
reg  [71:0]  rows_third;
reg  [1:0]   target_mu;
reg  [6:0]   target_site;
reg          write_row0;
reg          write_row1;
reg  [71:0]  converted;

wire         first_clk;
wire         second_clk;
wire         third_clk;
wire         address_clk;

// four reals a cycle: elements 2p and 2p+1 of rows 0 and 1
// The engine selects only the two elements of the phase and reads the others as zero, so the pairs merge
// with an OR.
wire [95:0] pair = matrix[95:0] | matrix[191:96] | matrix[287:192];

always @(posedge clk) begin
    if (!rst_n) begin
        phase <= 2'd0;
    end else if (start) begin
        phase <= 2'd1;
    end else if (phase == 2'd2) begin
        phase <= 2'd0;
    end else if (phase != 2'd0) begin
        phase <= phase + 2'd1;
    end
end

clock_gate u_address_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_enable),
    .gated_clk   (address_clk)
);

always @(posedge address_clk) begin
    target_mu <= mu;
    target_site <= site;
end

// conversion to the stored format
always @(*) begin
    converted[17:0] = pair[23:6];
    converted[35:18] = pair[47:30];
    converted[53:36] = pair[71:54];
    converted[71:54] = pair[95:78];
end

// write-data register
clock_gate u_first_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_enable),
    .gated_clk   (first_clk)
);

clock_gate u_second_gate (
    .clk         (clk),
    .enable      (phase == 2'd1),
    .test_enable (scan_enable),
    .gated_clk   (second_clk)
);

clock_gate u_third_gate (
    .clk         (clk),
    .enable      (phase == 2'd2),
    .test_enable (scan_enable),
    .gated_clk   (third_clk)
);

always @(posedge first_clk) begin
    rows_first <= converted;
end

always @(posedge second_clk) begin
    rows_second <= converted;
end

always @(posedge third_clk) begin
    rows_third <= converted;
end

// bank writes, row 0 then row 1
always @(posedge clk) begin
    if (!rst_n) begin
        write_row0 <= 1'b0;
        write_row1 <= 1'b0;
    end else begin
        if (phase == 2'd1) begin
            write_row0 <= 1'b1;
        end else if (wb_ready) begin
            write_row0 <= 1'b0;
        end
        if (phase == 2'd2) begin
            write_row1 <= 1'b1;
        end else if (wb_ready & ~write_row0) begin
            write_row1 <= 1'b0;
        end
    end
end

wire [215:0] rows = {rows_third, rows_second, rows_first};

assign wb_valid = write_row0 | write_row1;
assign wb_mu = target_mu;
assign wb_addr = {target_site, ~write_row0};
assign wb_data = write_row0 ? rows[107:0] : rows[215:108];

endmodule
