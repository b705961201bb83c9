module row_rebuild (
    input          clk,
    input          rst_n,
    input          start,
    input  [1:0]   slot,
    input  [107:0] row0,
    input  [107:0] row1,
    output         write_enable,
    output [1:0]   write_slot,
    output [1:0]   write_column,
    output [47:0]  write_value
);

reg  [2:0]        phase;
reg  [1:0]        current_slot;

reg               operand_valid;
reg               operand_second;
reg  [1:0]        operand_column;
reg  [1:0]        operand_slot;
reg signed [17:0] ar;
reg signed [17:0] ai;
reg        [17:0] br;
reg        [17:0] bi;

reg               partial_valid;
reg               partial_second;
reg  [1:0]        partial_column;
reg  [1:0]        partial_slot;
reg signed [27:0] rr_low;
reg signed [26:0] rr_high;
reg signed [27:0] ii_low;
reg signed [26:0] ii_high;
reg signed [27:0] ri_low;
reg signed [26:0] ri_high;
reg signed [27:0] ir_low;
reg signed [26:0] ir_high;

reg               product_valid;
reg               product_second;
reg  [1:0]        product_column;
reg  [1:0]        product_slot;
reg signed [39:0] product_re;
reg signed [39:0] product_im;

reg               sum_valid;
reg  [1:0]        sum_column;
reg  [1:0]        sum_slot;
reg signed [39:0] sum_re;
reg signed [39:0] sum_im;

// six products an entry: row0[k] row1[l], then row0[l] row1[k], for columns j = 0, 1, 2
wire       active = start | (phase != 3'd0);
wire [2:0] index = start ? 3'd0 : phase;
wire [1:0] column = index[2:1];
wire       second = index[0];
wire [1:0] select_slot = start ? slot : current_slot;

reg [1:0] column_k;
reg [1:0] column_l;

always @(*) begin
    case (column)
        2'd0: {column_k, column_l} = {2'd1, 2'd2};
        2'd1: {column_k, column_l} = {2'd2, 2'd0};
        default: {column_k, column_l} = {2'd0, 2'd1};
    endcase
end

wire [1:0]  a_column = second ? column_l : column_k;
wire [1:0]  b_column = second ? column_k : column_l;
wire [35:0] a_value = row0[36*a_column +: 36];
wire [35:0] b_value = row1[36*b_column +: 36];

always @(posedge clk) begin
    if (!rst_n) begin
        phase <= 3'd0;
        current_slot <= 2'd0;
    end else begin
        if (start) begin
            current_slot <= slot;
        end
        if (active) begin
            phase <= (index == 3'd5) ? 3'd0 : index + 3'd1;
        end
    end
end

always @(posedge clk) begin
    ar <= a_value[17:0];
    ai <= a_value[35:18];
    br <= b_value[17:0];
    bi <= b_value[35:18];
    operand_second <= second;
    operand_column <= column;
    operand_slot <= select_slot;
end

// partial products
wire signed [9:0] br_low = {1'b0, br[8:0]};
wire signed [8:0] br_high = br[17:9];
wire signed [9:0] bi_low = {1'b0, bi[8:0]};
wire signed [8:0] bi_high = bi[17:9];

always @(posedge clk) begin
    rr_low <= ar * br_low;
    rr_high <= ar * br_high;
    ii_low <= ai * bi_low;
    ii_high <= ai * bi_high;
    ri_low <= ar * bi_low;
    ri_high <= ar * bi_high;
    ir_low <= ai * br_low;
    ir_high <= ai * br_high;
    partial_second <= operand_second;
    partial_column <= operand_column;
    partial_slot <= operand_slot;
end

// complex product
wire signed [39:0] rr = {{4{rr_high[26]}}, rr_high, 9'd0} + {{12{rr_low[27]}}, rr_low};
wire signed [39:0] ii = {{4{ii_high[26]}}, ii_high, 9'd0} + {{12{ii_low[27]}}, ii_low};
wire signed [39:0] ri = {{4{ri_high[26]}}, ri_high, 9'd0} + {{12{ri_low[27]}}, ri_low};
wire signed [39:0] ir = {{4{ir_high[26]}}, ir_high, 9'd0} + {{12{ir_low[27]}}, ir_low};

always @(posedge clk) begin
    product_re <= rr - ii;
    product_im <= ri + ir;
    product_second <= partial_second;
    product_column <= partial_column;
    product_slot <= partial_slot;
end

// difference of the two products
always @(posedge clk) begin
    sum_re <= product_second ? sum_re - product_re : product_re;
    sum_im <= product_second ? sum_im - product_im : product_im;
    sum_column <= product_column;
    sum_slot <= product_slot;
end

always @(posedge clk) begin
    if (!rst_n) begin
        operand_valid <= 1'b0;
        partial_valid <= 1'b0;
        product_valid <= 1'b0;
        sum_valid <= 1'b0;
    end else begin
        operand_valid <= active;
        partial_valid <= operand_valid;
        product_valid <= partial_valid;
        sum_valid <= product_valid & product_second;
    end
end

// row 2 element, conjugated, 22 fraction bits
wire signed [39:0] negated_im = 40'sd0 - sum_im;
wire signed [39:0] scaled_re = sum_re >>> 10;
wire signed [39:0] scaled_im = negated_im >>> 10;

assign write_enable = sum_valid;
assign write_slot = sum_slot;
assign write_column = sum_column;
assign write_value = {scaled_im[23:0], scaled_re[23:0]};

endmodule
