module force_unit (
    input  [39:0]  instruction,
    input  [3:0]   element,
    input  [1:0]   step,
    output [50:0]  term,
    input  [191:0] momentum,
    output [431:0] expanded,
    input  [431:0] matrix,
    output [191:0] momentum_word
);

localparam B_SCALAR = 2'd1;
localparam MODE_ADD = 2'd1;

wire [2:0] dst = instruction[35:33];
wire [2:0] a = instruction[32:30];
wire [4:0] shift = instruction[26:22];
wire [4:0] z = instruction[15:11];
wire [4:0] zi = instruction[10:6];

// traceless anti-Hermitian projection times -EPS, added to P
// Diagonal elements use eps/3 and weight their own entry twice (shift one less); off-diagonal elements
// use eps and halve X_ij - conj(X_ji) (shift one more).
reg [3:0] target;
reg [3:0] source;
reg       conjugate;
reg       negate;
reg       third;
reg [4:0] term_shift;
reg       last;

always @(*) begin
    third = 1'b0;
    conjugate = 1'b0;
    negate = 1'b0;
    term_shift = shift + 5'd1;
    last = (step == 2'd1);
    case (element)
        4'd0: begin
            target = 4'd0;
            third = 1'b1;
            last = (step == 2'd2);
            term_shift = (step == 2'd0) ? shift - 5'd1 : shift;
            negate = (step == 2'd0);
            source = (step == 2'd0) ? 4'd0 : (step == 2'd1) ? 4'd4 : 4'd8;
        end
        4'd1: begin
            target = 4'd4;
            third = 1'b1;
            last = (step == 2'd2);
            term_shift = (step == 2'd0) ? shift - 5'd1 : shift;
            negate = (step == 2'd0);
            source = (step == 2'd0) ? 4'd4 : (step == 2'd1) ? 4'd0 : 4'd8;
        end
        4'd2: begin
            target = 4'd1;
            negate = (step == 2'd0);
            conjugate = (step == 2'd1);
            source = (step == 2'd0) ? 4'd1 : 4'd3;
        end
        4'd3: begin
            target = 4'd2;
            negate = (step == 2'd0);
            conjugate = (step == 2'd1);
            source = (step == 2'd0) ? 4'd2 : 4'd6;
        end
        default: begin
            target = 4'd5;
            negate = (step == 2'd0);
            conjugate = (step == 2'd1);
            source = (step == 2'd0) ? 4'd5 : 4'd7;
        end
    endcase
end

assign term = {1'b0, a, source, 5'd0,
               B_SCALAR, 3'd0, 4'd0, third ? zi : z,
               conjugate, 1'b0, negate, term_shift,
               last, 1'b0, dst, target, MODE_ADD, 5'd0};

// momentum word to matrix: P10 = -conj(P01) and so on, P22 = -i(ImP00 + ImP11)
wire [23:0] p00 = momentum[23:0];
wire [23:0] p11 = momentum[47:24];
wire [23:0] re01 = momentum[71:48];
wire [23:0] im01 = momentum[95:72];
wire [23:0] re02 = momentum[119:96];
wire [23:0] im02 = momentum[143:120];
wire [23:0] re12 = momentum[167:144];
wire [23:0] im12 = momentum[191:168];
wire [23:0] p22 = 24'd0 - p00 - p11;

assign expanded = {p22, 24'd0,
                   im12, 24'd0 - re12,
                   im02, 24'd0 - re02,
                   im12, re12,
                   p11, 24'd0,
                   im01, 24'd0 - re01,
                   im02, re02,
                   im01, re01,
                   p00, 24'd0};

// matrix to momentum word
assign momentum_word = {matrix[287:264], matrix[263:240],
                 matrix[143:120], matrix[119:96],
                 matrix[95:72], matrix[71:48],
                 matrix[239:216], matrix[47:24]};

endmodule
