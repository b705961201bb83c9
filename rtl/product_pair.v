module product_pair #(
    parameter WX = 24,
    parameter WY = 24,
    parameter WP = 49,
    parameter CUT = 4
) (
    input           clk,
    input  [WX-1:0] x1,
    input  [WY-1:0] y1,
    input           negate1,
    input  [WX-1:0] x2,
    input  [WY-1:0] y2,
    input           negate2,
    output [WP-1:0] sum,
    output [WP-1:0] carry
);

localparam DIGITS = WY / 2;
localparam ROWS = 2 * DIGITS + 2;
localparam LEVELS = level_count(ROWS);

function integer reduced;
    input integer n;
    begin
        reduced = 2 * (n / 3) + n % 3;
    end
endfunction

function integer level_count;
    input integer n;
    integer k;
    integer i;
    begin
        level_count = 0;
        k = n;
        for (i = 0; i < 16; i = i + 1) begin
            if (k > 2) begin
                k = reduced(k);
                level_count = level_count + 1;
            end
        end
    end
endfunction

function integer rows_at;
    input integer n;
    input integer level;
    integer i;
    begin
        rows_at = n;
        for (i = 0; i < level; i = i + 1) begin
            rows_at = reduced(rows_at);
        end
    end
endfunction

// sign-extension constant
// Every row carries its sign bit inverted, which adds 2^(WX + 2i) to row i of each product.
function [WP-1:0] correction;
    input integer digits;
    integer i;
    begin
        correction = {WP{1'b0}};
        for (i = 0; i < digits; i = i + 1) begin
            correction = correction - ({{(WP-1){1'b0}}, 1'b1} << (WX + 2 * i + 1));
        end
    end
endfunction

localparam [WP-1:0] CORRECTION = correction(DIGITS);

// radix-4 Booth partial products
// Negating a product flips the sign of every digit of its multiplier, which is exact for every operand.
wire [WP-1:0]   level_rows [0:ROWS*(LEVELS+1)-1];
wire [2*WP-1:0] negate_bits;

genvar p;
genvar i;
generate
    for (p = 0; p < 2; p = p + 1) begin : g_product
        wire [WX-1:0] x = (p == 0) ? x1 : x2;
        wire [WY:0]   y = (p == 0) ? {y1, 1'b0} : {y2, 1'b0};
        wire          flip = (p == 0) ? negate1 : negate2;

        for (i = 0; i < DIGITS; i = i + 1) begin : g_digit
            wire [2:0]  code = y[2*i+2:2*i];
            wire        one = code[1] ^ code[0];
            wire        two = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
            wire        negative = code[2] ^ flip;
            wire [WX:0] magnitude = ({(WX+1){one}} & {x[WX-1], x}) | ({(WX+1){two}} & {x, 1'b0});
            wire [WX:0] value = magnitude ^ {(WX+1){negative}};
            wire [WP-1:0] row = {{(WP-WX-1){1'b0}}, ~value[WX], value[WX-1:0]};

            assign level_rows[DIGITS*p+i] = row << (2 * i);
            assign negate_bits[WP*p+2*i] = negative;
            assign negate_bits[WP*p+2*i+1] = 1'b0;
        end

        assign negate_bits[WP*p+WP-1:WP*p+2*DIGITS] = 0;
    end
endgenerate

// two's complement increments of both products, and the constant
// The increments of product 1 sit below bit WX + 1, the lowest bit the constant sets, so they share its row.
assign level_rows[2*DIGITS] = negate_bits[2*WP-1:WP];
assign level_rows[2*DIGITS+1] = negate_bits[WP-1:0] | CORRECTION;

// carry-save reduction, three rows into two per level, registered after level CUT
// Level k holds its rows at ROWS k onwards.
reg  [WP-1:0] cut_rows [0:ROWS-1];

genvar k;
genvar g;
generate
    for (g = 0; g < rows_at(ROWS, CUT); g = g + 1) begin : g_cut
        always @(posedge clk) begin
            cut_rows[g] <= level_rows[ROWS*CUT+g];
        end
    end

    for (k = 0; k < LEVELS; k = k + 1) begin : g_level
        localparam N = rows_at(ROWS, k);

        for (g = 0; g < N / 3; g = g + 1) begin : g_group
            wire [WP-1:0] a = (k == CUT) ? cut_rows[3*g] : level_rows[ROWS*k+3*g];
            wire [WP-1:0] b = (k == CUT) ? cut_rows[3*g+1] : level_rows[ROWS*k+3*g+1];
            wire [WP-1:0] c = (k == CUT) ? cut_rows[3*g+2] : level_rows[ROWS*k+3*g+2];
            wire [WP-1:0] majority = (a & b) | (a & c) | (b & c);

            assign level_rows[ROWS*(k+1)+2*g] = a ^ b ^ c;
            assign level_rows[ROWS*(k+1)+2*g+1] = {majority[WP-2:0], 1'b0};
        end

        for (g = 0; g < N % 3; g = g + 1) begin : g_pass
            assign level_rows[ROWS*(k+1)+2*(N/3)+g] = (k == CUT) ? cut_rows[3*(N/3)+g] : level_rows[ROWS*k+3*(N/3)+g];
        end
    end
endgenerate

assign sum = level_rows[ROWS*LEVELS];
assign carry = level_rows[ROWS*LEVELS+1];

endmodule
