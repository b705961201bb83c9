module cmac_lane (
    input         clk,
    input         rst_n,
    input         issue,
    input  [23:0] a_re,
    input  [23:0] a_im,
    input  [23:0] b_re,
    input  [23:0] b_im,
    input         conj_a,
    input         conj_b,
    input         negate,
    input         clear,
    input  [4:0]  shift,
    input  [23:0] addend_re,
    input  [23:0] addend_im,
    output [23:0] acc_re,
    output [23:0] acc_im
);

reg               select_valid;
reg               select_conj_a;
reg               select_conj_b;
reg               select_negate;
reg               select_clear;
reg        [4:0]  select_shift;

reg               operand_valid;
reg        [23:0] ar;
reg        [23:0] ai;
reg        [23:0] br;
reg        [23:0] bi;
reg               operand_conj_a;
reg               operand_conj_b;
reg               operand_negate;
reg               operand_clear;
reg        [4:0]  operand_shift;

reg               partial_valid;
reg               partial_negate;
reg               partial_clear;
reg        [4:0]  partial_shift;

reg               product_valid;
reg        [48:0] product_re_sum;
reg        [48:0] product_re_carry;
reg        [48:0] product_im_sum;
reg        [48:0] product_im_carry;
reg               product_negate;
reg               product_clear;
reg        [4:0]  product_shift;

reg               term_valid;
reg        [23:0] term_re;
reg        [23:0] term_im;
reg               term_negate;
reg               term_clear;

reg        [23:0] sum_re;
reg        [23:0] sum_im;

// term controls wait while the register file reads the operands
always @(posedge clk) begin
    select_conj_a <= conj_a;
    select_conj_b <= conj_b;
    select_negate <= negate;
    select_clear <= clear;
    select_shift <= shift;
end

// operand register
always @(posedge clk) begin
    ar <= a_re;
    ai <= a_im;
    br <= b_re;
    bi <= b_im;
    operand_conj_a <= select_conj_a;
    operand_conj_b <= select_conj_b;
    operand_negate <= select_negate;
    operand_clear <= select_clear;
    operand_shift <= select_shift;
end

// complex product in carry-save form, Booth multipliers registered inside after their first levels
// Conjugation flips the sign of the imaginary products, so no operand is negated.
wire [48:0] re_sum;
wire [48:0] re_carry;
wire [48:0] im_sum;
wire [48:0] im_carry;

product_pair #(
    .WX  (24),
    .WY  (24),
    .WP  (49),
    .CUT (4)
) u_real (
    .clk     (clk),
    .x1      (ar),
    .y1      (br),
    .negate1 (1'b0),
    .x2      (ai),
    .y2      (bi),
    .negate2 (~(operand_conj_a ^ operand_conj_b)),
    .sum     (re_sum),
    .carry   (re_carry)
);

product_pair #(
    .WX  (24),
    .WY  (24),
    .WP  (49),
    .CUT (4)
) u_imaginary (
    .clk     (clk),
    .x1      (ar),
    .y1      (bi),
    .negate1 (operand_conj_b),
    .x2      (ai),
    .y2      (br),
    .negate2 (operand_conj_a),
    .sum     (im_sum),
    .carry   (im_carry)
);

always @(posedge clk) begin
    partial_negate <= operand_negate;
    partial_clear <= operand_clear;
    partial_shift <= operand_shift;
end

always @(posedge clk) begin
    product_re_sum <= re_sum;
    product_re_carry <= re_carry;
    product_im_sum <= im_sum;
    product_im_carry <= im_carry;
    product_negate <= partial_negate;
    product_clear <= partial_clear;
    product_shift <= partial_shift;
end

// complex product and scaled term
wire signed [48:0] product_re = product_re_sum + product_re_carry;
wire signed [48:0] product_im = product_im_sum + product_im_carry;
wire signed [48:0] shifted_re = product_re >>> product_shift;
wire signed [48:0] shifted_im = product_im >>> product_shift;

always @(posedge clk) begin
    term_re <= shifted_re[23:0];
    term_im <= shifted_im[23:0];
    term_negate <= product_negate;
    term_clear <= product_clear;
end

// accumulator, with the write-stage addend on an element's last term
wire [23:0] base_re = term_clear ? 24'd0 : sum_re;
wire [23:0] base_im = term_clear ? 24'd0 : sum_im;
wire [23:0] signed_re = term_re ^ {24{term_negate}};
wire [23:0] signed_im = term_im ^ {24{term_negate}};
wire [23:0] carry_re = (base_re & signed_re) | (base_re & addend_re) | (signed_re & addend_re);
wire [23:0] carry_im = (base_im & signed_im) | (base_im & addend_im) | (signed_im & addend_im);
wire [23:0] half_re = base_re ^ signed_re ^ addend_re;
wire [23:0] half_im = base_im ^ signed_im ^ addend_im;

always @(posedge clk) begin
    if (term_valid) begin
        sum_re <= half_re + {carry_re[22:0], term_negate};
        sum_im <= half_im + {carry_im[22:0], term_negate};
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        select_valid <= 1'b0;
        operand_valid <= 1'b0;
        partial_valid <= 1'b0;
        product_valid <= 1'b0;
        term_valid <= 1'b0;
    end else begin
        select_valid <= issue;
        operand_valid <= select_valid;
        partial_valid <= operand_valid;
        product_valid <= partial_valid;
        term_valid <= product_valid;
    end
end

assign acc_re = sum_re;
assign acc_im = sum_im;

endmodule
