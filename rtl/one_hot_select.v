module one_hot_select #(
    parameter WIDTH = 48,
    parameter COUNT = 72
) (
    input  [WIDTH*COUNT-1:0] values,
    input  [COUNT-1:0]       select,
    output [WIDTH-1:0]       value
);

// masked inputs at nodes COUNT..2 COUNT-1, OR nodes below, result at node 1
wire [WIDTH-1:0] node [1:2*COUNT-1];

genvar j;
generate
    for (j = 0; j < COUNT; j = j + 1) begin : g_mask
        assign node[COUNT+j] = values[WIDTH*j +: WIDTH] & {WIDTH{select[j]}};
    end

    for (j = 1; j < COUNT; j = j + 1) begin : g_node
        assign node[j] = node[2*j] | node[2*j+1];
    end
endgenerate

assign value = node[1];

endmodule
