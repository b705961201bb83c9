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
reg        [17:0] ar;
reg        [17:0] ai;
reg        [17:0] br;
reg        [17:0] bi;

reg               partial_valid;
reg               partial_second;
reg  [1:0]        partial_column;
reg  [1:0]        partial_slot;

reg               product_valid;
reg               product_second;
reg  [1:0]        product_column;
reg  [1:0]        product_slot;
reg        [33:0] product_re_sum;
reg        [33:0] product_re_carry;
reg        [33:0] product_im_sum;
reg        [33:0] product_im_carry;

reg               sum_valid;
reg  [1:0]        sum_column;
reg  [1:0]        sum_slot;
reg        [33:0] sum_re;
reg        [33:0] sum_im;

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

// complex products in carry-save form
// The second product of a column is subtracted and the imaginary part is negated for the conjugate, both by
// flipping product signs. Bits above 33 never reach the output, so the sums wrap at 34 bits.
wire [33:0] re_sum;
wire [33:0] re_carry;
wire [33:0] im_sum;
wire [33:0] im_carry;

product_pair #(
    .WX  (18),
    .WY  (18),
    .WP  (34),
    .CUT (3)
) u_real (
    .clk     (clk),
    .x1      (ar),
    .y1      (br),
    .negate1 (operand_second),
    .x2      (ai),
    .y2      (bi),
    .negate2 (~operand_second),
    .sum     (re_sum),
    .carry   (re_carry)
);

product_pair #(
    .WX  (18),
    .WY  (18),
    .WP  (34),
    .CUT (3)
) u_imaginary (
    .clk     (clk),
    .x1      (ar),
    .y1      (bi),
    .negate1 (~operand_second),
    .x2      (ai),
    .y2      (br),
    .negate2 (~operand_second),
    .sum     (im_sum),
    .carry   (im_carry)
);

always @(posedge clk) begin
    partial_second <= operand_second;
    partial_column <= operand_column;
    partial_slot <= operand_slot;
end

always @(posedge clk) begin
    product_re_sum <= re_sum;
    product_re_carry <= re_carry;
    product_im_sum <= im_sum;
    product_im_carry <= im_carry;
    product_second <= partial_second;
    product_column <= partial_column;
    product_slot <= partial_slot;
end

// sum of the two products of a column
wire [33:0] base_re = product_second ? sum_re : 34'd0;
wire [33:0] base_im = product_second ? sum_im : 34'd0;

always @(posedge clk) begin
    sum_re <= base_re + product_re_sum + product_re_carry;
    sum_im <= base_im + product_im_sum + product_im_carry;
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
assign write_enable = sum_valid;
assign write_slot = sum_slot;
assign write_column = sum_column;
assign write_value = {sum_im[33:10], sum_re[33:10]};

endmodule
