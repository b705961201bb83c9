module reunitarize (
    input  [39:0] instruction,
    input  [3:0]  element,
    input  [1:0]  step,
    output [50:0] term,
    input  [23:0] norm,
    output [23:0] seed
);

localparam OP_RB3 = 4'd3;
localparam OP_ROW = 4'd4;
localparam OP_DOT = 4'd5;
localparam B_MATRIX = 2'd0;
localparam B_SCALAR = 2'd1;
localparam MODE_SET = 2'd0;
localparam MODE_ADD = 2'd1;

wire [3:0] op = instruction[39:36];
wire [2:0] dst = instruction[35:33];
wire [2:0] a = instruction[32:30];
wire [2:0] b = instruction[29:27];
wire [4:0] shift = instruction[26:22];
wire       negate = instruction[21];
wire [1:0] mode = instruction[20:19];
wire       conj_a = instruction[18];
wire [4:0] z = instruction[15:11];
wire [1:0] upper_row = instruction[5:4];
wire [1:0] lower_row = instruction[3:2];

// SMAC fields
wire [4:0] za = instruction[32:28];
wire [4:0] zb = instruction[27:23];
wire [4:0] shift1 = instruction[22:18];
wire       negate1 = instruction[17];
wire       two = instruction[16];
wire [4:0] zc = instruction[15:11];
wire [4:0] zd = instruction[10:6];
wire [4:0] shift2 = instruction[5:1];
wire       negate2 = instruction[0];

// third row rebuild: column j from columns k = j+1 and l = j+2 of rows 0 and 1
reg [1:0] column_k;
reg [1:0] column_l;

always @(*) begin
    case (element[1:0])
        2'd0: {column_k, column_l} = {2'd1, 2'd2};
        2'd1: {column_k, column_l} = {2'd2, 2'd0};
        default: {column_k, column_l} = {2'd0, 2'd1};
    endcase
end

wire [3:0] rb3_a = {2'd0, step[0] ? column_l : column_k};
wire [3:0] rb3_b = 4'd3 + {2'd0, step[0] ? column_k : column_l};
wire [3:0] rb3_d = 4'd6 + element;
wire [50:0] rb3_term = {1'b0, a, rb3_a, 5'd0,
                        B_MATRIX, a, rb3_b, 5'd0,
                        1'b1, 1'b1, step[0], shift,
                        step[0], 1'b0, dst, rb3_d, MODE_SET, 5'd0};

// row times scalar, destination row in the upper field
wire [3:0] row_a_index = {1'b0, lower_row, 1'b0} + {2'd0, lower_row} + element;
wire [3:0] row_d_index = {1'b0, upper_row, 1'b0} + {2'd0, upper_row} + element;
wire [1:0] row_mode = (mode == MODE_ADD) ? MODE_ADD : MODE_SET;
wire [50:0] row_term = {1'b0, a, row_a_index, 5'd0,
                        B_SCALAR, a, 4'd0, z,
                        conj_a, 1'b0, negate, shift,
                        1'b1, 1'b0, dst, row_d_index, row_mode, 5'd0};

// conjugated row dot product into a scalar register, row of a in the upper field
wire [3:0] dot_a = {1'b0, upper_row, 1'b0} + {2'd0, upper_row} + {2'd0, step};
wire [3:0] dot_b = {1'b0, lower_row, 1'b0} + {2'd0, lower_row} + {2'd0, step};
wire [50:0] dot_term = {1'b0, a, dot_a, 5'd0,
                        B_MATRIX, b, dot_b, 5'd0,
                        1'b1, 1'b0, 1'b0, shift,
                        step == 2'd2, 1'b1, dst, 4'd0, MODE_SET, 5'd0};

// scalar multiply-accumulate
wire [50:0] smac_term = {1'b1, 3'd0, 4'd0, step[0] ? zc : za,
                         B_SCALAR, 3'd0, 4'd0, step[0] ? zd : zb,
                         1'b0, 1'b0, step[0] ? negate2 : negate1, step[0] ? shift2 : shift1,
                         step[0] | ~two, 1'b1, dst, 4'd0, MODE_SET, 5'd0};

assign term = (op == OP_RB3) ? rb3_term :
              (op == OP_ROW) ? row_term :
              (op == OP_DOT) ? dot_term : smac_term;

// reciprocal square root seed from bits 21:16 of the norm
rsqrt_seed_rom u_seed_rom (
    .index (norm[21:16]),
    .seed  (seed)
);

endmodule
