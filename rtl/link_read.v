module link_read (
    input          clk,
    input          rst_n,

    input          rd_valid,
    output         rd_ready,
    input  [1:0]   rd_mu,
    input  [6:0]   rd_site,
    output [107:0] rd_row0,
    output [107:0] rd_row1,
    output         rd_done,

    input          srv_valid,
    output         srv_ready,
    input  [1:0]   srv_mu,
    input  [6:0]   srv_site,
    output [127:0] srv_data,
    output         srv_data_valid,
    output         srv_data_last,

    input          ld_valid,
    output         ld_ready,
    input  [1:0]   ld_mu,
    input  [6:0]   ld_site,
    input  [107:0] ld_row0,
    input  [107:0] ld_row1,

    input          wb_valid,
    output         wb_ready,
    input  [1:0]   wb_mu,
    input  [7:0]   wb_addr,
    input  [107:0] wb_data,

    input          dr_valid,
    output         dr_ready,
    input  [1:0]   dr_mu,
    input  [6:0]   dr_site,
    output [107:0] dr_row0,
    output [107:0] dr_row1,
    output         dr_done
);

reg  [3:0]   second;
reg  [3:0]   second_write;
reg  [107:0] load_row1;
reg          server_word0;
reg          server_word1;
reg  [1:0]   server_bank;
reg          local_word0;
reg          local_word1;
reg          local_drain0;
reg          local_drain1;
reg  [1:0]   local_bank0;
reg  [1:0]   local_bank1;
reg  [107:0] row0;
reg  [107:0] row1;
reg          read_done;
reg          drain_done;

wire [3:0]   bank_ce;
wire [3:0]   bank_we;
wire [31:0]  bank_addr;
wire [511:0] bank_rdata;

// grants, each bank has a single port
// A two-word access keeps its bank for the following cycle, so both words go back to back. All banks share
// one write-data bus, so a stream load or write-back waits while a stream load writes its second word, and a
// write-back also waits while a stream load is pending.
wire       load_second = |second_write;
wire [3:0] ld_hit = {4{ld_valid}} & (4'd1 << ld_mu);
wire [3:0] srv_hit = {4{srv_valid}} & (4'd1 << srv_mu);
wire [3:0] wb_hit = {4{wb_valid}} & (4'd1 << wb_mu);
wire       local_valid = rd_valid | dr_valid;
wire [1:0] local_mu = rd_valid ? rd_mu : dr_mu;
wire [6:0] local_site = rd_valid ? rd_site : dr_site;
wire [3:0] local_hit = {4{local_valid}} & (4'd1 << local_mu);

wire [3:0] ld_grant = ld_hit & ~second & {4{~load_second}};
wire [3:0] srv_grant = srv_hit & ~second & ~ld_hit;
wire [3:0] wb_grant = wb_hit & ~second & ~srv_hit & {4{~load_second & ~ld_valid}};
wire [3:0] local_grant = local_hit & ~second & ~ld_hit & ~srv_hit & ~wb_hit;

assign ld_ready = |ld_grant;
assign srv_ready = |srv_grant;
assign wb_ready = |wb_grant;
assign rd_ready = rd_valid & (|local_grant);
assign dr_ready = ~rd_valid & dr_valid & (|local_grant);

// second word state
always @(posedge clk) begin
    if (!rst_n) begin
        second <= 4'd0;
        second_write <= 4'd0;
    end else begin
        second <= ld_grant | srv_grant | local_grant;
        second_write <= ld_grant;
    end
end

genvar b;
generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
        reg  [6:0] second_site;
        wire [6:0] first_site = ld_hit[b] ? ld_site : srv_hit[b] ? srv_site : local_site;
        wire [7:0] first_addr = wb_grant[b] ? wb_addr : {first_site, 1'b0};

        always @(posedge clk) begin
            if (ld_grant[b] | srv_grant[b] | local_grant[b]) begin
                second_site <= first_site;
            end
        end

        assign bank_ce[b] = ld_grant[b] | srv_grant[b] | wb_grant[b] | local_grant[b] | second[b];
        assign bank_we[b] = ld_grant[b] | wb_grant[b] | second_write[b];
        assign bank_addr[8*b+7:8*b] = second[b] ? {second_site, 1'b1} : first_addr;
    end
endgenerate

wire [107:0] write_data = load_second ? load_row1 : ld_valid ? ld_row0 : wb_data;

always @(posedge clk) begin
    if (ld_ready) begin
        load_row1 <= ld_row1;
    end
end

// link banks
sram_256x128 link_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[7:0]),
    .wdata ({20'd0, write_data}),
    .rdata (bank_rdata[127:0])
);

sram_256x128 link_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[15:8]),
    .wdata ({20'd0, write_data}),
    .rdata (bank_rdata[255:128])
);

sram_256x128 link_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[23:16]),
    .wdata ({20'd0, write_data}),
    .rdata (bank_rdata[383:256])
);

sram_256x128 link_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[31:24]),
    .wdata ({20'd0, write_data}),
    .rdata (bank_rdata[511:384])
);

// server words go straight from the bank to the server's response register
always @(posedge clk) begin
    if (!rst_n) begin
        server_word0 <= 1'b0;
        server_word1 <= 1'b0;
        server_bank <= 2'd0;
    end else begin
        server_word0 <= srv_ready;
        server_word1 <= server_word0;
        if (srv_ready) begin
            server_bank <= srv_mu;
        end
    end
end

assign srv_data = bank_rdata[128*server_bank +: 128];
assign srv_data_valid = server_word0 | server_word1;
assign srv_data_last = server_word1;

// local and drain reads return both rows from registers
always @(posedge clk) begin
    if (!rst_n) begin
        local_word0 <= 1'b0;
        local_word1 <= 1'b0;
        local_drain0 <= 1'b0;
        local_drain1 <= 1'b0;
        local_bank0 <= 2'd0;
        local_bank1 <= 2'd0;
        read_done <= 1'b0;
        drain_done <= 1'b0;
    end else begin
        local_word0 <= |local_grant;
        local_word1 <= local_word0;
        local_drain0 <= ~rd_valid;
        local_drain1 <= local_drain0;
        local_bank0 <= local_mu;
        local_bank1 <= local_bank0;
        read_done <= local_word1 & ~local_drain1;
        drain_done <= local_word1 & local_drain1;
    end
end

always @(posedge clk) begin
    if (local_word0) begin
        row0 <= bank_rdata[128*local_bank0 +: 108];
    end
    if (local_word1) begin
        row1 <= bank_rdata[128*local_bank1 +: 108];
    end
end

assign rd_row0 = row0;
assign rd_row1 = row1;
assign rd_done = read_done;
assign dr_row0 = row0;
assign dr_row1 = row1;
assign dr_done = drain_done;

endmodule
