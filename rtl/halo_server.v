module halo_server (
    input          clk,
    input          rst_n,
    input          scan_enable,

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

    output         srv_valid,
    input          srv_ready,
    output [1:0]   srv_mu,
    output [6:0]   srv_site,
    input  [127:0] srv_data,
    input          srv_data_valid,
    input          srv_data_last
);

reg [13:0]  queue_entry [0:3];
reg [1:0]   queue_write;
reg [1:0]   queue_read;
reg [2:0]   queue_count;
reg         queue_ready;
reg         reading;
reg [2:0]   answer_dest;
reg [1:0]   answer_tag;
reg         port_valid;
reg         port_last;
reg [127:0] port_data;
reg         skid_valid;
reg [127:0] skid_data;

wire        port_clk;
wire        skid_clk;

wire push = halo_req_in_valid & queue_ready;
wire pop = srv_valid & srv_ready;
wire [2:0] count_next = queue_count + {2'd0, push} - {2'd0, pop};
wire [13:0] head = queue_entry[queue_read];

// request queue
always @(posedge clk) begin
    if (push) begin
        queue_entry[queue_write] <= {halo_req_in_src, halo_req_in_tag, halo_req_in_addr};
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        queue_write <= 2'd0;
        queue_read <= 2'd0;
        queue_count <= 3'd0;
        queue_ready <= 1'b0;
    end else begin
        if (push) begin
            queue_write <= queue_write + 2'd1;
        end
        if (pop) begin
            queue_read <= queue_read + 2'd1;
        end
        queue_count <= count_next;
        queue_ready <= ~count_next[2];
    end
end

assign halo_req_in_ready = queue_ready;

// bank read
// The next link is read only when both response registers are empty, because link_read delivers both words
// without a stall.
assign srv_valid = (queue_count != 3'd0) & ~reading & ~port_valid & ~skid_valid;
assign srv_mu = head[8:7];
assign srv_site = head[6:0];

always @(posedge clk) begin
    if (!rst_n) begin
        reading <= 1'b0;
        answer_dest <= 3'd0;
        answer_tag <= 2'd0;
    end else if (pop) begin
        reading <= 1'b1;
        answer_dest <= head[13:11];
        answer_tag <= head[10:9];
    end else if (srv_data_valid & srv_data_last) begin
        reading <= 1'b0;
    end
end

// response registers
// Word 0 always finds the port register empty, so the skid register only ever holds word 1.
wire port_free = ~port_valid | halo_rsp_out_ready;
wire port_load = port_free & (srv_data_valid | skid_valid);
wire skid_load = srv_data_valid & ~port_free;

always @(posedge clk) begin
    if (!rst_n) begin
        port_valid <= 1'b0;
        port_last <= 1'b0;
        skid_valid <= 1'b0;
    end else begin
        if (port_free) begin
            port_valid <= srv_data_valid | skid_valid;
            skid_valid <= 1'b0;
        end
        if (port_load) begin
            port_last <= skid_valid | srv_data_last;
        end
        if (skid_load) begin
            skid_valid <= 1'b1;
        end
    end
end

clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_enable),
    .gated_clk   (port_clk)
);

clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
);

always @(posedge port_clk) begin
    port_data <= skid_valid ? skid_data : srv_data;
end

always @(posedge skid_clk) begin
    skid_data <= srv_data;
end

assign halo_rsp_out_valid = port_valid;
assign halo_rsp_out_dest = answer_dest;
assign halo_rsp_out_tag = answer_tag;
assign halo_rsp_out_last = port_last;
assign halo_rsp_out_data = port_data;

endmodule
