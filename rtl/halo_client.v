module halo_client (
    input          clk,
    input          rst_n,
    input          scan_enable,

    input          req_valid,
    output         req_ready,
    input  [2:0]   req_partition,
    input  [1:0]   req_mu,
    input  [6:0]   req_site,
    output         rsp_valid,
    input          rsp_ready,
    output [107:0] rsp_row0,
    output [107:0] rsp_row1,

    output         halo_req_out_valid,
    input          halo_req_out_ready,
    output [2:0]   halo_req_out_dest,
    output [1:0]   halo_req_out_tag,
    output [8:0]   halo_req_out_addr,
    input          halo_rsp_in_valid,
    output         halo_rsp_in_ready,
    input  [1:0]   halo_rsp_in_tag,
    input          halo_rsp_in_last,
    input  [127:0] halo_rsp_in_data
);

reg         request_valid;
reg [2:0]   request_dest;
reg [1:0]   request_tag;
reg [8:0]   request_addr;
reg [1:0]   alloc_slot;
reg [1:0]   retire_slot;
reg [2:0]   slots_used;
reg [3:0]   slot_full;
reg         accept_response;
reg         word_valid;
reg [1:0]   word_tag;
reg         word_last;
reg [107:0] word_data;

wire [431:0] slot_row0;
wire [431:0] slot_row1;
wire         word_clk;

wire request_take = req_valid & req_ready;
wire response_take = rsp_valid & rsp_ready;

// request port
// A new request waits until the port register is empty, which also keeps requests two cycles apart.
assign req_ready = ~request_valid & ~slots_used[2];

always @(posedge clk) begin
    if (!rst_n) begin
        request_valid <= 1'b0;
        request_dest <= 3'd0;
        request_tag <= 2'd0;
        request_addr <= 9'd0;
    end else if (request_take) begin
        request_valid <= 1'b1;
        request_dest <= req_partition;
        request_tag <= alloc_slot;
        request_addr <= {req_mu, req_site};
    end else if (halo_req_out_ready) begin
        request_valid <= 1'b0;
    end
end

assign halo_req_out_valid = request_valid;
assign halo_req_out_dest = request_dest;
assign halo_req_out_tag = request_tag;
assign halo_req_out_addr = request_addr;

// slot reservation
always @(posedge clk) begin
    if (!rst_n) begin
        alloc_slot <= 2'd0;
        retire_slot <= 2'd0;
        slots_used <= 3'd0;
    end else begin
        if (request_take) begin
            alloc_slot <= alloc_slot + 2'd1;
        end
        if (response_take) begin
            retire_slot <= retire_slot + 2'd1;
        end
        if (request_take & ~response_take) begin
            slots_used <= slots_used + 3'd1;
        end else if (response_take & ~request_take) begin
            slots_used <= slots_used - 3'd1;
        end
    end
end

// response port
always @(posedge clk) begin
    if (!rst_n) begin
        accept_response <= 1'b0;
        word_valid <= 1'b0;
    end else begin
        accept_response <= 1'b1;
        word_valid <= halo_rsp_in_valid & accept_response;
    end
end

assign halo_rsp_in_ready = accept_response;

clock_gate u_word_gate (
    .clk         (clk),
    .enable      (halo_rsp_in_valid),
    .test_enable (scan_enable),
    .gated_clk   (word_clk)
);

always @(posedge word_clk) begin
    word_tag <= halo_rsp_in_tag;
    word_last <= halo_rsp_in_last;
    word_data <= halo_rsp_in_data[107:0];
end

// reorder slots
genvar i;
generate
    for (i = 0; i < 4; i = i + 1) begin : g_slot
        reg [107:0] row0;
        reg [107:0] row1;
        wire        row0_clk;
        wire        row1_clk;
        wire        hit = word_valid & (word_tag == i);

        clock_gate u_row0_gate (
            .clk         (clk),
            .enable      (hit & ~word_last),
            .test_enable (scan_enable),
            .gated_clk   (row0_clk)
        );

        clock_gate u_row1_gate (
            .clk         (clk),
            .enable      (hit & word_last),
            .test_enable (scan_enable),
            .gated_clk   (row1_clk)
        );

        always @(posedge row0_clk) begin
            row0 <= word_data;
        end

        always @(posedge row1_clk) begin
            row1 <= word_data;
        end

        always @(posedge clk) begin
            if (!rst_n) begin
                slot_full[i] <= 1'b0;
            end else if (hit & word_last) begin
                slot_full[i] <= 1'b1;
            end else if (response_take & (retire_slot == i)) begin
                slot_full[i] <= 1'b0;
            end
        end

        assign slot_row0[108*i+107:108*i] = row0;
        assign slot_row1[108*i+107:108*i] = row1;
    end
endgenerate

// in-order delivery
assign rsp_valid = slot_full[retire_slot];
assign rsp_row0 = slot_row0[108*retire_slot +: 108];
assign rsp_row1 = slot_row1[108*retire_slot +: 108];

endmodule
