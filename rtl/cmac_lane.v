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
    output [23:0] acc_re,
    output [23:0] acc_im
);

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
reg        [99:0] partial_rr;
reg        [99:0] partial_ii;
reg        [99:0] partial_ri;
reg        [99:0] partial_ir;
reg               partial_negate_ii;
reg               partial_negate_ri;
reg               partial_negate_ir;
reg               partial_negate;
reg               partial_clear;
reg        [4:0]  partial_shift;

reg               product_valid;
reg        [47:0] product_rr;
reg        [47:0] product_ii;
reg        [47:0] product_ri;
reg        [47:0] product_ir;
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

// operand register
always @(posedge clk) begin
    ar <= a_re;
    ai <= a_im;
    br <= b_re;
    bi <= b_im;
    operand_conj_a <= conj_a;
    operand_conj_b <= conj_b;
    operand_negate <= negate;
    operand_clear <= clear;
    operand_shift <= shift;
end

// partial products of 12-bit halves, signed high and unsigned low
function [99:0] halves;
    input [23:0] x;
    input [23:0] y;
    reg signed [12:0] x_low;
    reg signed [11:0] x_high;
    reg signed [12:0] y_low;
    reg signed [11:0] y_high;
    reg signed [23:0] high_high;
    reg signed [24:0] high_low;
    reg signed [24:0] low_high;
    reg signed [25:0] low_low;
    begin
        x_low = {1'b0, x[11:0]};
        x_high = x[23:12];
        y_low = {1'b0, y[11:0]};
        y_high = y[23:12];
        high_high = x_high * y_high;
        high_low = x_high * y_low;
        low_high = x_low * y_high;
        low_low = x_low * y_low;
        halves = {high_high, high_low, low_high, low_low};
    end
endfunction

always @(posedge clk) begin
    partial_rr <= halves(ar, br);
    partial_ii <= halves(ai, bi);
    partial_ri <= halves(ar, bi);
    partial_ir <= halves(ai, br);
    partial_negate_ii <= ~(operand_conj_a ^ operand_conj_b);
    partial_negate_ri <= operand_conj_b;
    partial_negate_ir <= operand_conj_a;
    partial_negate <= operand_negate;
    partial_clear <= operand_clear;
    partial_shift <= operand_shift;
end

// real products, negated where conjugation flips their sign
// A negated product is summed as four inverted partials plus four.
function [47:0] combine;
    input [99:0] p;
    input        invert;
    reg   [47:0] high_high;
    reg   [47:0] high_low;
    reg   [47:0] low_high;
    reg   [47:0] low_low;
    reg   [47:0] mask;
    begin
        high_high = {p[99:76], 24'd0};
        high_low = {{11{p[75]}}, p[75:51], 12'd0};
        low_high = {{11{p[50]}}, p[50:26], 12'd0};
        low_low = {{22{p[25]}}, p[25:0]};
        mask = {48{invert}};
        combine = (high_high ^ mask) + (high_low ^ mask) + (low_high ^ mask) + (low_low ^ mask) + {45'd0, invert, 2'd0};
    end
endfunction

always @(posedge clk) begin
    product_rr <= combine(partial_rr, 1'b0);
    product_ii <= combine(partial_ii, partial_negate_ii);
    product_ri <= combine(partial_ri, partial_negate_ri);
    product_ir <= combine(partial_ir, partial_negate_ir);
    product_negate <= partial_negate;
    product_clear <= partial_clear;
    product_shift <= partial_shift;
end

// complex product and scaled term
wire signed [48:0] product_re = {product_rr[47], product_rr} + {product_ii[47], product_ii};
wire signed [48:0] product_im = {product_ri[47], product_ri} + {product_ir[47], product_ir};
wire signed [48:0] shifted_re = product_re >>> product_shift;
wire signed [48:0] shifted_im = product_im >>> product_shift;

always @(posedge clk) begin
    term_re <= shifted_re[23:0];
    term_im <= shifted_im[23:0];
    term_negate <= product_negate;
    term_clear <= product_clear;
end

// accumulator
wire [23:0] base_re = term_clear ? 24'd0 : sum_re;
wire [23:0] base_im = term_clear ? 24'd0 : sum_im;
wire [23:0] addend_re = term_re ^ {24{term_negate}};
wire [23:0] addend_im = term_im ^ {24{term_negate}};

always @(posedge clk) begin
    if (term_valid) begin
        sum_re <= base_re + addend_re + {23'd0, term_negate};
        sum_im <= base_im + addend_im + {23'd0, term_negate};
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        operand_valid <= 1'b0;
        partial_valid <= 1'b0;
        product_valid <= 1'b0;
        term_valid <= 1'b0;
    end else begin
        operand_valid <= issue;
        partial_valid <= operand_valid;
        product_valid <= partial_valid;
        term_valid <= product_valid;
    end
end

assign acc_re = sum_re;
assign acc_im = sum_im;

endmodule
