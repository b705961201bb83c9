module matrix_regs #(
    parameter LANES = 1
) (
    input                         clk,
    input                         scan_enable,

    input  [LANES-1:0]            a_scalar,
    input  [3*LANES-1:0]          a_matrix,
    input  [4*LANES-1:0]          a_element,
    input  [4:0]                  a_code,
    input  [2*LANES-1:0]          b_source,
    input  [3*LANES-1:0]          b_matrix,
    input  [4*LANES-1:0]          b_element,
    input  [5*LANES-1:0]          b_code,
    input  [431:0]                link,
    output [48*LANES-1:0]         a_value,
    output [48*LANES-1:0]         b_value,

    input  [LANES-1:0]            write_enable,
    input  [LANES-1:0]            write_scalar,
    input  [3*LANES-1:0]          write_register,
    input  [4*LANES-1:0]          write_element,
    input  [LANES-1:0]            next_scalar,
    input  [3*LANES-1:0]          next_register,
    input  [4*LANES-1:0]          next_element,
    input  [48*LANES-1:0]         acc,
    input  [LANES-1:0]            read_valid,
    input  [4*LANES-1:0]          read_element,
    input  [2*LANES-1:0]          read_mode,
    input  [5*LANES-1:0]          read_code,
    input  [LANES-1:0]            read_next_scalar,
    input  [3*LANES-1:0]          read_next_register,
    input  [4*LANES-1:0]          read_next_element,
    output [48*LANES-1:0]         addend,

    input                         load_enable,
    input  [2:0]                  load_register,
    input  [431:0]                load_data,

    input                         seed_enable,
    input  [5:0]                  seed_select,
    input  [23:0]                 seed_value,
    input  [5:0]                  seed_source,
    output [23:0]                 seed_input,

    input  [39:0]                 store_select,
    output [431:0]                store_data,

    input  [23:0]                 c0,
    input  [23:0]                 c1,
    input  [23:0]                 eps,
    output [4*(1+2*LANES)-1:0]    constant_address,
    input  [24*(1+2*LANES)-1:0]   constant_value
);

localparam B_SCALAR = 2'd1;
localparam B_LINK = 2'd2;
localparam MODE_ADD = 2'd1;
localparam MODE_SETI = 2'd2;

wire [48*72-1:0]  elements;
wire [48*6-1:0]   scalars;
wire [72*LANES-1:0] target;

// scalar codes Z0..Z5, C0, C1, EPS, zero and constants K0..K15, as a one-hot select and its value
function [9:0] scalar_decode;
    input [4:0] code;
    begin
        scalar_decode = code[4] ? 10'h200 : (code < 5'd9) ? (10'd1 << code) : 10'd0;
    end
endfunction

function [47:0] scalar_pick;
    input [9:0]      select;
    input [48*6-1:0] z;
    input [23:0]     coef0;
    input [23:0]     coef1;
    input [23:0]     step;
    input [23:0]     constant;
    integer          k;
    begin
        scalar_pick = {24'd0, ({24{select[6]}} & coef0) | ({24{select[7]}} & coef1) | ({24{select[8]}} & step)
                              | ({24{select[9]}} & constant)};
        for (k = 0; k < 6; k = k + 1) begin
            scalar_pick = scalar_pick | ({48{select[k]}} & z[48*k +: 48]);
        end
    end
endfunction

// matrix registers M0..M7
genvar m;
genvar e;
genvar l;
generate
    for (m = 0; m < 8; m = m + 1) begin : g_matrix
        for (e = 0; e < 9; e = e + 1) begin : g_element
            reg  [47:0] value_n;
            wire        load_hit = load_enable & (load_register == m);
            wire [LANES-1:0] lane_hit;
            wire        element_clk;
            reg  [47:0] next;
            integer     i;

            for (l = 0; l < LANES; l = l + 1) begin : g_hit
                assign lane_hit[l] = write_enable[l] & target[72*l+9*m+e];
            end

            always @(*) begin
                next = acc[47:0];
                for (i = 1; i < LANES; i = i + 1) begin
                    if (lane_hit[i]) begin
                        next = acc[48*i +: 48];
                    end
                end
                if (load_hit) begin
                    next = load_data[48*e+47:48*e];
                end
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load_hit | (|lane_hit)),
                .test_enable (scan_enable),
                .gated_clk   (element_clk)
            );

            // stored inverted: the library's flops have only an inverted output, so this saves an inverter a bit
            always @(posedge element_clk) begin
                value_n <= ~next;
            end

            assign elements[48*(9*m+e)+47:48*(9*m+e)] = ~value_n;
        end
    end
endgenerate

// scalar registers Z0..Z5, written by lane 0 and by SEED
genvar r;
generate
    for (r = 0; r < 6; r = r + 1) begin : g_scalar
        reg  [47:0] value;
        wire        seed_hit = seed_enable & seed_select[r];
        wire        lane_hit = write_enable[0] & write_scalar[0] & (write_register[2:0] == r);
        wire        scalar_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (seed_hit | lane_hit),
            .test_enable (scan_enable),
            .gated_clk   (scalar_clk)
        );

        always @(posedge scalar_clk) begin
            value <= seed_hit ? {24'd0, seed_value} : acc[47:0];
        end

        assign scalars[48*r+47:48*r] = value;
    end
endgenerate

// operand ports
// Only lane 0 takes a scalar as operand a (SMAC runs on lane 0 alone).
// one-hot element selects
function [71:0] decode;
    input [2:0] register_index;
    input [3:0] element_index;
    integer     j;
    begin
        for (j = 0; j < 72; j = j + 1) begin
            decode[j] = ({29'd0, register_index} == j / 9) & ({28'd0, element_index} == j % 9);
        end
    end
endfunction

generate
    for (l = 0; l < LANES; l = l + 1) begin : g_port
        wire [3:0]  link_element = b_element[4*l+3:4*l];
        wire [4:0]  b_select = b_code[5*l+4:5*l];
        wire [1:0]  source = b_source[2*l+1:2*l];
        wire        b_from_register = (source != B_SCALAR) & (source != B_LINK);
        wire [47:0] a_fixed;
        wire [47:0] a_register;
        wire [47:0] b_register;
        wire [47:0] b_link;
        wire [71:0] link_decode = decode(3'd0, link_element);

        // operand selects, registered in the term's first cycle
        // Every select is one-hot or all zero, so the read of the next cycle merges the register, link and
        // scalar operands with a plain OR. The link element is read from the slot that the engine registered
        // with the term, and a constant from the table at the registered address.
        reg  [71:0] a_element_select;
        reg  [71:0] b_element_select;
        reg  [8:0]  b_link_select;
        reg  [9:0]  b_scalar_select;
        reg  [3:0]  b_constant_address;
        wire [47:0] b_fixed;

        if (l == 0) begin : g_scalar_a
            reg  [9:0]  a_scalar_select;
            reg  [3:0]  a_constant_address;

            always @(posedge clk) begin
                a_scalar_select <= {10{a_scalar[0]}} & scalar_decode(a_code);
                a_constant_address <= a_code[3:0];
            end

            assign constant_address[3:0] = a_constant_address;
            assign a_fixed = scalar_pick(a_scalar_select, scalars, c0, c1, eps, constant_value[23:0]);
        end else begin : g_matrix_a
            assign a_fixed = 48'd0;
        end

        always @(posedge clk) begin
            a_element_select <= {72{~a_scalar[l]}} & decode(a_matrix[3*l+2:3*l], a_element[4*l+3:4*l]);
            b_element_select <= {72{b_from_register}} & decode(b_matrix[3*l+2:3*l], b_element[4*l+3:4*l]);
            b_link_select <= {9{source == B_LINK}} & link_decode[8:0];
            b_scalar_select <= {10{source == B_SCALAR}} & scalar_decode(b_select);
            b_constant_address <= b_select[3:0];
        end

        assign constant_address[4*(1+l)+3:4*(1+l)] = b_constant_address;
        assign b_fixed = scalar_pick(b_scalar_select, scalars, c0, c1, eps, constant_value[24*(1+l)+23:24*(1+l)]);

        // register read in the second cycle
        one_hot_select #(
            .WIDTH (48),
            .COUNT (72)
        ) u_a_select (
            .values (elements),
            .select (a_element_select),
            .value  (a_register)
        );

        one_hot_select #(
            .WIDTH (48),
            .COUNT (72)
        ) u_b_select (
            .values (elements),
            .select (b_element_select),
            .value  (b_register)
        );

        one_hot_select #(
            .WIDTH (48),
            .COUNT (9)
        ) u_link_select (
            .values (link),
            .select (b_link_select),
            .value  (b_link)
        );

        assign a_value[48*l+47:48*l] = a_register | a_fixed;
        assign b_value[48*l+47:48*l] = b_register | b_link | b_fixed;

        // addend of the element's last term: destination (ADD) or scalar on the diagonal (SETI)
        // The destination is read two cycles before the write stage, and a write ending in that cycle comes
        // from the bypass. The program never writes an ADD destination element in the cycle between.
        reg  [71:0] read_target;
        wire [47:0] destination;
        reg  [47:0] old_value;
        integer     j;

        always @(posedge clk) begin
            read_target <= {72{~read_next_scalar[l]}}
                           & decode(read_next_register[3*l+2:3*l], read_next_element[4*l+3:4*l]);
        end

        one_hot_select #(
            .WIDTH (48),
            .COUNT (72)
        ) u_destination_select (
            .values (elements),
            .select (read_target),
            .value  (destination)
        );

        always @(*) begin
            old_value = destination;
            for (j = 0; j < LANES; j = j + 1) begin
                if (write_enable[j] & |(target[72*j +: 72] & read_target)) begin
                    old_value = acc[48*j +: 48];
                end
            end
        end

        wire [4:0]  read_select = read_code[5*l+4:5*l];
        wire [47:0] read_constant = scalar_pick(scalar_decode(read_select), scalars, c0, c1, eps,
                                                constant_value[24*(1+LANES+l)+23:24*(1+LANES+l)]);
        wire [3:0]  element = read_element[4*l+3:4*l];
        wire        diagonal = (element == 4'd0) | (element == 4'd4) | (element == 4'd8);
        wire [1:0]  mode = read_mode[2*l+1:2*l];
        reg  [47:0] lane_addend;

        always @(posedge clk) begin
            if (~read_valid[l]) begin
                lane_addend <= 48'd0;
            end else if (mode == MODE_ADD) begin
                lane_addend <= old_value;
            end else if ((mode == MODE_SETI) & diagonal) begin
                lane_addend <= read_constant;
            end else begin
                lane_addend <= 48'd0;
            end
        end

        // write target, decoded one cycle ahead
        reg  [71:0] current_target;

        always @(posedge clk) begin
            current_target <= {72{~next_scalar[l]}} & decode(next_register[3*l+2:3*l], next_element[4*l+3:4*l]);
        end

        assign target[72*l+71:72*l] = current_target;
        assign constant_address[4*(1+LANES+l)+3:4*(1+LANES+l)] = read_select[3:0];
        assign addend[48*l+47:48*l] = lane_addend;
    end
endgenerate

// whole-matrix read for CST, MST and WB, one select for each element group
generate
    for (e = 0; e < 9; e = e + 1) begin : g_store
        localparam integer GROUP = (e < 2) ? 0 : (e == 2) ? 1 : (e == 3) ? 2 : (e < 6) ? 3 : 4;
        wire [7:0] select = store_select[8*GROUP +: 8];
        reg [47:0] value;
        integer    j;

        always @(*) begin
            value = 48'd0;
            for (j = 0; j < 8; j = j + 1) begin
                value = value | ({48{select[j]}} & elements[48*(9*j+e) +: 48]);
            end
        end

        assign store_data[48*e+47:48*e] = value;
    end
endgenerate

// seed input, one-hot over Z0..Z5
reg [23:0] seed_norm;
integer    k;

always @(*) begin
    seed_norm = 24'd0;
    for (k = 0; k < 6; k = k + 1) begin
        seed_norm = seed_norm | ({24{seed_source[k]}} & scalars[48*k +: 24]);
    end
end

assign seed_input = seed_norm;

endmodule
