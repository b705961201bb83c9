module expo_unit (
    input  [39:0] instruction,
    input  [3:0]  element,
    input  [1:0]  step,
    output [50:0] term
);

localparam OP_SCL = 4'd2;
localparam B_MATRIX = 2'd0;
localparam B_SCALAR = 2'd1;
localparam B_LINK = 2'd2;

wire [3:0] op = instruction[39:36];
wire [2:0] dst = instruction[35:33];
wire [2:0] a = instruction[32:30];
wire [2:0] b = instruction[29:27];
wire [4:0] shift = instruction[26:22];
wire       negate = instruction[21];
wire [1:0] mode = instruction[20:19];
wire       dag_a = instruction[18];
wire       dag_b = instruction[17];
wire [4:0] z = instruction[15:11];
wire [4:0] zi = instruction[10:6];
wire       link = instruction[5];
wire       scale = (op == OP_SCL);

// row and column of the result element
reg [1:0] row;
reg [1:0] column;

always @(*) begin
    case (element)
        4'd0: {row, column} = {2'd0, 2'd0};
        4'd1: {row, column} = {2'd0, 2'd1};
        4'd2: {row, column} = {2'd0, 2'd2};
        4'd3: {row, column} = {2'd1, 2'd0};
        4'd4: {row, column} = {2'd1, 2'd1};
        4'd5: {row, column} = {2'd1, 2'd2};
        4'd6: {row, column} = {2'd2, 2'd0};
        4'd7: {row, column} = {2'd2, 2'd1};
        default: {row, column} = {2'd2, 2'd2};
    endcase
end

// product terms, A(i,k) B(k,j) or the daggered forms
wire [1:0] a_row = dag_a ? step : row;
wire [1:0] a_column = dag_a ? row : step;
wire [1:0] b_row = dag_b ? column : step;
wire [1:0] b_column = dag_b ? step : column;
wire [3:0] a_product = {1'b0, a_row, 1'b0} + {2'd0, a_row} + {2'd0, a_column};
wire [3:0] b_product = {1'b0, b_row, 1'b0} + {2'd0, b_row} + {2'd0, b_column};

wire [3:0] a_element = scale ? element : a_product;
wire [1:0] b_source = scale ? B_SCALAR : link ? B_LINK : B_MATRIX;
wire       conj_b = ~scale & dag_b;
wire       last = scale | (step == 2'd2);

assign term = {1'b0, a, a_element, 5'd0,
               b_source, b, b_product, z,
               dag_a, conj_b, negate, shift,
               last, 1'b0, dst, element, mode, zi};

endmodule
