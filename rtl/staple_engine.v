module staple_engine #(
    parameter LANES = 1
) (
    input          clk,
    input          rst_n,
    input          scan_enable,

    input          start,
    input          kind,
    input          parity,
    input  [1:0]   group,
    output         done,

    input  [2:0]   partition_id,
    input  [7:0]   grid,
    input  [23:0]  eps,
    input  [23:0]  c0,
    input  [23:0]  c1,

    output         mom_ce,
    output         mom_we,
    output [5:0]   mom_addr,
    output [255:0] mom_wdata,
    input  [255:0] mom_rdata,

    output         rd_valid,
    input          rd_ready,
    output [1:0]   rd_mu,
    output [6:0]   rd_site,
    input  [107:0] rd_row0,
    input  [107:0] rd_row1,
    input          rd_done,

    output         wb_valid,
    input          wb_ready,
    output [1:0]   wb_mu,
    output [7:0]   wb_addr,
    output [107:0] wb_data,

    output         halo_valid,
    input          halo_ready,
    output [2:0]   halo_partition,
    output [1:0]   halo_mu,
    output [6:0]   halo_site,
    input          halo_rsp_valid,
    output         halo_rsp_ready,
    input  [107:0] halo_row0,
    input  [107:0] halo_row1
);

localparam OP_END = 4'd0;
localparam OP_MUL = 4'd1;
localparam OP_SCL = 4'd2;
localparam OP_RB3 = 4'd3;
localparam OP_ROW = 4'd4;
localparam OP_DOT = 4'd5;
localparam OP_SMAC = 4'd6;
localparam OP_TAU = 4'd7;
localparam OP_LDL = 4'd8;
localparam OP_CLD = 4'd9;
localparam OP_CST = 4'd10;
localparam OP_MLD = 4'd11;
localparam OP_MST = 4'd12;
localparam OP_WB = 4'd13;
localparam OP_SEED = 4'd14;
localparam OP_LOOP = 4'd15;
localparam MODE_SETI = 2'd2;
localparam SOURCE_LINK = 2'd0;
localparam SOURCE_CACHE = 2'd1;
localparam SOURCE_MOMENTUM = 2'd2;
localparam CONSTANTS = 1 + 2 * LANES;

// sequencer state
reg          running;
reg          ending;
reg  [9:0]   pc;
reg  [39:0]  ir;
reg          ir_valid;
reg  [1:0]   hold;
reg  [3:0]   n;
reg  [3:0]   rank;

// hazard counters
reg  [5:0]   ready_m [0:7];
reg  [5:0]   ready_z [0:5];
reg  [4:0]   read_m [0:7];
reg  [4:0]   read_z [0:5];
reg  [4:0]   lane_free;
reg  [2:0]   wb_busy;

// lane control
reg  [39:0]  lir;
reg  [1:0]   bl_slot;
reg          bl_pending;

// whole-matrix loads, selects copied for each element
reg          load_pending;
reg  [17:0]  load_source;
reg  [2:0]   load_register;
reg  [17:0]  load_slot;

// prefetcher
reg          fetch_active;
reg  [9:0]   fetch_pointer;
reg  [3:0]   fetch_n;
reg          entry_valid;
reg  [11:0]  entry;
reg  [3:0]   entry_rank;
reg          request_valid;
reg          request_local;
reg  [2:0]   request_partition;
reg  [1:0]   request_mu;
reg  [6:0]   request_site;
reg          request_spacing;

// link FIFO
reg  [3:0]   reserved;
reg  [1:0]   alloc_pointer;
reg  [1:0]   head;
reg  [1:0]   rebuild_pointer;
reg  [2:0]   rebuild_gap;
reg  [1:0]   rebuild_current;
reg  [3:0]   filled;
reg  [3:0]   rebuilt;
reg  [5:0]   local_pipe_slot;
reg  [1:0]   halo_queue [0:3];
reg  [1:0]   halo_write;
reg  [1:0]   halo_read;

wire [39:0]  rom_instruction;
wire [12:0]  link_entry;
wire [3:0]   order_rank;
wire [3:0]   fetch_rank;
wire [4*CONSTANTS-1:0]  constant_address;
wire [24*CONSTANTS-1:0] constant_value;

// fields used in the instruction's own cycle
wire [2:0] dst = ir[35:33];
wire       relative = ir[6];
wire [5:0] cache_address = ir[5:0];
wire [1:0] mu = ir[1:0];
wire [9:0] target = ir[9:0];

// decode of the next instruction, registered with it
// Issue, the hazard masks and the whole-matrix select come from these registers, so the instruction
// register's fanout and the decode are not in the cycle of the enables and selects they drive.
wire [3:0] next_op = rom_instruction[39:36];
wire [2:0] next_dst = rom_instruction[35:33];
wire [2:0] next_a = rom_instruction[32:30];
wire [2:0] next_b = rom_instruction[29:27];
wire [1:0] next_mode = rom_instruction[20:19];
wire       next_rows2 = rom_instruction[16];
wire [4:0] next_z = rom_instruction[15:11];
wire [4:0] next_zi = rom_instruction[10:6];
wire       next_from_link = rom_instruction[5];
wire [4:0] next_smac_za = rom_instruction[32:28];
wire [4:0] next_smac_zb = rom_instruction[27:23];
wire       next_smac_two = rom_instruction[16];
wire [4:0] next_smac_zc = rom_instruction[15:11];
wire [4:0] next_smac_zd = rom_instruction[10:6];
wire       next_lane_op = (next_op >= OP_MUL) & (next_op <= OP_TAU);
wire       next_seti = (next_mode == MODE_SETI);
wire       next_cst = (next_op == OP_CST);
wire       next_mst = (next_op == OP_MST);
wire       next_wb = (next_op == OP_WB);

function [5:0] scalar_mask;
    input [4:0] code;
    begin
        scalar_mask = (code < 5'd6) ? (6'd1 << code) : 6'd0;
    end
endfunction

reg [7:0] next_reads_m;
reg [5:0] next_reads_z;
reg [7:0] next_writes_m;
reg [5:0] next_writes_z;
reg [4:0] next_duration;
reg [3:0] next_elements;

always @(*) begin
    next_reads_m = 8'd0;
    next_reads_z = 6'd0;
    next_writes_m = 8'd0;
    next_writes_z = 6'd0;
    case (next_op)
        OP_MUL: begin
            next_reads_m = (8'd1 << next_a) | (next_from_link ? 8'd0 : (8'd1 << next_b));
            next_reads_z = next_seti ? scalar_mask(next_zi) : 6'd0;
            next_writes_m = 8'd1 << next_dst;
        end
        OP_SCL: begin
            next_reads_m = 8'd1 << next_a;
            next_reads_z = scalar_mask(next_z) | (next_seti ? scalar_mask(next_zi) : 6'd0);
            next_writes_m = 8'd1 << next_dst;
        end
        OP_RB3: begin
            next_reads_m = 8'd1 << next_a;
            next_writes_m = 8'd1 << next_dst;
        end
        OP_ROW: begin
            next_reads_m = 8'd1 << next_a;
            next_reads_z = scalar_mask(next_z);
            next_writes_m = 8'd1 << next_dst;
        end
        OP_DOT: begin
            next_reads_m = (8'd1 << next_a) | (8'd1 << next_b);
            next_writes_z = scalar_mask({2'd0, next_dst});
        end
        OP_SMAC: begin
            next_reads_z = scalar_mask(next_smac_za) | scalar_mask(next_smac_zb)
                           | (next_smac_two ? (scalar_mask(next_smac_zc) | scalar_mask(next_smac_zd)) : 6'd0);
            next_writes_z = scalar_mask({2'd0, next_dst});
        end
        OP_TAU: begin
            next_reads_m = 8'd1 << next_a;
            next_reads_z = scalar_mask(next_z) | scalar_mask(next_zi);
            next_writes_m = 8'd1 << next_dst;
        end
        OP_LDL, OP_CLD, OP_MLD: begin
            next_writes_m = 8'd1 << next_dst;
        end
        OP_CST, OP_MST, OP_WB: begin
            next_reads_m = 8'd1 << next_dst;
        end
        OP_SEED: begin
            next_reads_z = scalar_mask({2'd0, next_a});
            next_writes_z = scalar_mask({2'd0, next_dst});
        end
        default: begin
            next_reads_m = 8'd0;
        end
    endcase
end

// lane cycles and element count
always @(*) begin
    case (next_op)
        OP_MUL: begin
            next_elements = next_rows2 ? 4'd6 : 4'd9;
            next_duration = (LANES == 1) ? (next_rows2 ? 5'd18 : 5'd27) : (next_rows2 ? 5'd9 : 5'd15);
        end
        OP_SCL: begin
            next_elements = next_rows2 ? 4'd6 : 4'd9;
            next_duration = (LANES == 1) ? (next_rows2 ? 5'd6 : 5'd9) : (next_rows2 ? 5'd3 : 5'd5);
        end
        OP_RB3: begin
            next_elements = 4'd3;
            next_duration = (LANES == 1) ? 5'd6 : 5'd4;
        end
        OP_ROW: begin
            next_elements = 4'd3;
            next_duration = (LANES == 1) ? 5'd3 : 5'd2;
        end
        OP_DOT: begin
            next_elements = 4'd1;
            next_duration = 5'd3;
        end
        OP_SMAC: begin
            next_elements = 4'd1;
            next_duration = next_smac_two ? 5'd2 : 5'd1;
        end
        OP_TAU: begin
            next_elements = 4'd5;
            next_duration = (LANES == 1) ? 5'd12 : 5'd7;
        end
        default: begin
            next_elements = 4'd0;
            next_duration = 5'd1;
        end
    endcase
end

reg [7:0] reads_m;
reg [5:0] reads_z;
reg [7:0] writes_m;
reg [5:0] writes_z;
reg [4:0] duration;
reg [3:0] elements;
reg [39:0] store_select;
reg [5:0]  seed_source;
reg       lane_op;
reg       op_ldl;
reg       op_bl;
reg       op_cld;
reg       op_cst;
reg       op_mld;
reg       op_mst;
reg       op_wb;
reg       op_seed;
reg       op_end;
reg       op_loop;

// issue conditions
// Each counter keeps a flag that is set exactly while it is not zero, so issue does not wait for the compares.
wire [7:0] busy_m;
wire [5:0] busy_z;
wire [7:0] reading_m;
wire [5:0] reading_z;
reg        lane_idle;
reg        wb_idle;
wire       counters_clear = wb_idle & ~|busy_m & ~|busy_z;
integer    j;

wire head_ready = rebuilt[head];
wire consumes_link = op_ldl | op_bl;
wire operands_ready = ~|(reads_m & busy_m) & ~|(reads_z & busy_z);
wire targets_free = lane_op | (~|(writes_m & (busy_m | reading_m)) & ~|(writes_z & (busy_z | reading_z)));
wire lane_ready = ~lane_op | lane_idle;
wire link_ready = ~consumes_link | head_ready;
wire wb_ready_issue = ~op_wb | wb_idle;

wire issue = running & ~ending & ir_valid & (hold == 2'd0) & operands_ready & targets_free & lane_ready
             & link_ready & wb_ready_issue;
wire issue_lane = issue & lane_op;
wire issue_ldl = issue & op_ldl;
wire issue_bl = issue & op_bl;
wire issue_cld = issue & op_cld;
wire issue_cst = issue & op_cst;
wire issue_mld = issue & op_mld;
wire issue_mst = issue & op_mst;
wire issue_wb = issue & op_wb;
wire issue_seed = issue & op_seed;
wire issue_end = issue & op_end;
wire loop_taken = issue & op_loop & (n != 4'd15);

// instruction fetch
// WB keeps its instruction for three cycles, so the whole-matrix read port sees its source throughout.
wire advance = (issue & ~op_wb) | (hold == 2'd1);
wire ir_load = running & ~ending & (~ir_valid | advance) & ~loop_taken;
wire finish = running & ending & counters_clear;

always @(posedge clk) begin
    if (!rst_n) begin
        running <= 1'b0;
        ending <= 1'b0;
        ir_valid <= 1'b0;
        hold <= 2'd0;
        pc <= 10'd0;
        n <= 4'd0;
        rank <= 4'd0;
    end else if (start) begin
        running <= 1'b1;
        ending <= 1'b0;
        ir_valid <= 1'b0;
        hold <= 2'd0;
        pc <= {kind, 9'd0};
        n <= 4'd0;
        rank <= order_rank;
    end else begin
        if (finish) begin
            running <= 1'b0;
        end
        if (issue_end) begin
            ending <= 1'b1;
        end
        if (issue_wb) begin
            hold <= 2'd2;
        end else if (hold != 2'd0) begin
            hold <= hold - 2'd1;
        end
        if (loop_taken) begin
            pc <= target;
            ir_valid <= 1'b0;
            n <= n + 4'd1;
            rank <= order_rank;
        end else if (running & ~ending & ~issue_end & (~ir_valid | advance)) begin
            pc <= pc + 10'd1;
            ir_valid <= 1'b1;
        end else if (advance) begin
            ir_valid <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (ir_load) begin
        ir <= rom_instruction;
        reads_m <= next_reads_m;
        reads_z <= next_reads_z;
        writes_m <= next_writes_m;
        writes_z <= next_writes_z;
        duration <= next_duration;
        elements <= next_elements;
        seed_source <= scalar_mask({2'd0, next_a});
        lane_op <= next_lane_op;
        op_ldl <= (next_op == OP_LDL);
        op_bl <= (next_op == OP_MUL) & next_from_link;
        op_cld <= (next_op == OP_CLD);
        op_cst <= next_cst;
        op_mld <= (next_op == OP_MLD);
        op_mst <= next_mst;
        op_wb <= next_wb;
        op_seed <= (next_op == OP_SEED);
        op_end <= (next_op == OP_END);
        op_loop <= (next_op == OP_LOOP);
    end
end

assign done = finish;

// whole-matrix selects by element group: 0-1, 2, 3, 4-5 and 6-8
// CST reads every group and MST all but 3 and 6-8. WB reads two elements a cycle, so its select moves from
// group to group with the phase, and the write-back merges the pairs with an OR.
wire [7:0] next_store = 8'd1 << next_dst;

always @(posedge clk) begin
    if (ir_load) begin
        store_select[7:0] <= {8{next_cst | next_mst | next_wb}} & next_store;
        store_select[15:8] <= {8{next_cst | next_mst}} & next_store;
        store_select[23:16] <= {8{next_cst}} & next_store;
        store_select[31:24] <= {8{next_cst | next_mst}} & next_store;
        store_select[39:32] <= {8{next_cst}} & next_store;
    end else if (issue_wb) begin
        store_select[7:0] <= 8'd0;
        store_select[15:8] <= store_select[7:0];
        store_select[23:16] <= store_select[7:0];
    end else if (hold == 2'd2) begin
        store_select[15:8] <= 8'd0;
        store_select[23:16] <= 8'd0;
        store_select[31:24] <= store_select[15:8];
    end
end

// hazard counters, a register is ready when its count is zero
genvar g;
generate
    for (g = 0; g < 8; g = g + 1) begin : g_matrix_counter
        reg busy;
        reg reading;

        always @(posedge clk) begin
            if (!rst_n | start) begin
                ready_m[g] <= 6'd0;
                read_m[g] <= 5'd0;
                busy <= 1'b0;
                reading <= 1'b0;
            end else begin
                if (issue & writes_m[g]) begin
                    ready_m[g] <= lane_op ? {1'b0, duration} + 6'd5 : 6'd1;
                    busy <= 1'b1;
                end else if (busy) begin
                    ready_m[g] <= ready_m[g] - 6'd1;
                    busy <= (ready_m[g] != 6'd1);
                end
                if (issue_lane & reads_m[g]) begin
                    read_m[g] <= duration - 5'd1;
                    reading <= (duration != 5'd1);
                end else if (reading) begin
                    read_m[g] <= read_m[g] - 5'd1;
                    reading <= (read_m[g] != 5'd1);
                end
            end
        end

        assign busy_m[g] = busy;
        assign reading_m[g] = reading;
    end
    for (g = 0; g < 6; g = g + 1) begin : g_scalar_counter
        reg busy;
        reg reading;

        always @(posedge clk) begin
            if (!rst_n | start) begin
                ready_z[g] <= 6'd0;
                read_z[g] <= 5'd0;
                busy <= 1'b0;
                reading <= 1'b0;
            end else begin
                if (issue_lane & writes_z[g]) begin
                    ready_z[g] <= {1'b0, duration} + 6'd5;
                    busy <= 1'b1;
                end else if (busy) begin
                    ready_z[g] <= ready_z[g] - 6'd1;
                    busy <= (ready_z[g] != 6'd1);
                end
                if (issue_lane & reads_z[g]) begin
                    read_z[g] <= duration - 5'd1;
                    reading <= (duration != 5'd1);
                end else if (reading) begin
                    read_z[g] <= read_z[g] - 5'd1;
                    reading <= (read_z[g] != 5'd1);
                end
            end
        end

        assign busy_z[g] = busy;
        assign reading_z[g] = reading;
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n | start) begin
        lane_free <= 5'd0;
        wb_busy <= 3'd0;
        lane_idle <= 1'b1;
        wb_idle <= 1'b1;
    end else begin
        if (issue_lane) begin
            lane_free <= duration - 5'd1;
            lane_idle <= (duration == 5'd1);
        end else if (~lane_idle) begin
            lane_free <= lane_free - 5'd1;
            lane_idle <= (lane_free == 5'd1);
        end
        if (issue_wb) begin
            wb_busy <= 3'd4;
            wb_idle <= 1'b0;
        end else if (~wb_idle) begin
            wb_busy <= wb_busy - 3'd1;
            wb_idle <= (wb_busy == 3'd1);
        end
    end
end

// lane sequencing
// An idle lane presents the first term of the waiting instruction, so the operand select does not wait for
// the issue decision; the term only counts when the instruction issues.
always @(posedge clk) begin
    if (issue_lane) begin
        lir <= ir;
    end
end

wire [LANES-1:0] lane_valid;
wire [LANES-1:0] lane_clear;
wire [51*LANES-1:0] lane_term;
wire [9*LANES-1:0]  lane_write;
wire [8*LANES-1:0]  lane_write_next;
wire [16*LANES-1:0] lane_read;
wire [8*LANES-1:0]  lane_read_next;

wire [23:0]  seed_input;
wire [23:0]  seed_value;
wire [431:0] expanded;
wire [431:0] store_data;
wire [191:0] momentum_word;

generate
    for (g = 0; g < LANES; g = g + 1) begin : g_lane
        reg         busy;
        reg  [3:0]  current_element;
        reg  [1:0]  current_step;
        wire [39:0] source = busy ? lir : ir;
        wire [3:0]  source_op = source[39:36];
        wire [3:0]  element = busy ? current_element : g;
        wire [1:0]  step = busy ? current_step : 2'd0;
        wire [50:0] expo_term;
        wire [50:0] force_term;
        wire [50:0] unit_term;
        wire [23:0] unit_seed;
        wire [431:0] unit_expanded;
        wire [191:0] unit_momentum_word;

        expo_unit u_expo (
            .instruction (source),
            .element     (element),
            .step        (step),
            .term        (expo_term)
        );

        reunitarize u_reunitarize (
            .instruction (source),
            .element     (element),
            .step        (step),
            .term        (unit_term),
            .norm        (seed_input),
            .seed        (unit_seed)
        );

        force_unit u_force (
            .instruction (source),
            .element     (element),
            .step        (step),
            .term        (force_term),
            .momentum    (mom_rdata[191:0]),
            .expanded    (unit_expanded),
            .matrix      (store_data),
            .momentum_word (unit_momentum_word)
        );

        if (g == 0) begin : g_first
            assign seed_value = unit_seed;
            assign expanded = unit_expanded;
            assign momentum_word = unit_momentum_word;
        end

        wire [50:0] selected = ((source_op == OP_MUL) | (source_op == OP_SCL)) ? expo_term :
                               (source_op == OP_TAU) ? force_term : unit_term;
        wire        valid = busy | (issue_lane & (g < elements));
        wire        last = selected[15];
        wire [3:0]  source_elements = ((source_op == OP_MUL) | (source_op == OP_SCL)) ? (source[16] ? 4'd6 : 4'd9) :
                                      ((source_op == OP_RB3) | (source_op == OP_ROW)) ? 4'd3 :
                                      (source_op == OP_TAU) ? 4'd5 : 4'd1;
        wire [3:0]  next_element = element + LANES[3:0];

        always @(posedge clk) begin
            if (!rst_n | start) begin
                busy <= 1'b0;
            end else if (valid) begin
                busy <= ~last | (next_element < source_elements);
            end
        end

        always @(posedge clk) begin
            if (valid) begin
                current_element <= last ? next_element : element;
                current_step <= last ? 2'd0 : step + 2'd1;
            end
        end

        // element tags: destination read in stage 4, write in stage 6
        reg  [5:0]  tag_valid;
        reg  [14:0] tag1;
        reg  [14:0] tag2;
        reg  [14:0] tag3;
        reg  [14:0] tag4;
        reg  [14:7] tag5;
        reg  [14:7] tag6;

        always @(posedge clk) begin
            if (!rst_n) begin
                tag_valid <= 6'd0;
            end else begin
                tag_valid <= {tag_valid[4:0], valid & last};
            end
        end

        always @(posedge clk) begin
            tag1 <= selected[14:0];
            tag2 <= tag1;
            tag3 <= tag2;
            tag4 <= tag3;
            tag5 <= tag4[14:7];
            tag6 <= tag5;
        end

        assign lane_valid[g] = valid;
        assign lane_clear[g] = (step == 2'd0);
        assign lane_term[51*g+50:51*g] = selected;
        assign lane_write[9*g+8:9*g] = {tag_valid[5], tag6};
        assign lane_write_next[8*g+7:8*g] = tag5;
        assign lane_read[16*g+15:16*g] = {tag_valid[3], tag4};
        assign lane_read_next[8*g+7:8*g] = tag3[14:7];
    end
endgenerate

// lanes and registers
wire [LANES-1:0]    a_scalar;
wire [3*LANES-1:0]  a_matrix;
wire [4*LANES-1:0]  a_element;
wire [2*LANES-1:0]  b_source;
wire [3*LANES-1:0]  b_matrix;
wire [4*LANES-1:0]  b_element;
wire [5*LANES-1:0]  b_code;
wire [48*LANES-1:0] a_value;
wire [48*LANES-1:0] b_value;
wire [48*LANES-1:0] acc;
wire [LANES-1:0]    write_enable;
wire [LANES-1:0]    write_scalar;
wire [3*LANES-1:0]  write_register;
wire [4*LANES-1:0]  write_element;
wire [48*LANES-1:0] addend;
wire [LANES-1:0]    read_valid;
wire [4*LANES-1:0]  read_element;
wire [2*LANES-1:0]  read_mode;
wire [5*LANES-1:0]  read_code;
wire [LANES-1:0]    read_next_scalar;
wire [3*LANES-1:0]  read_next_register;
wire [4*LANES-1:0]  read_next_element;
wire [LANES-1:0]    next_scalar;
wire [3*LANES-1:0]  next_register;
wire [4*LANES-1:0]  next_element;
wire [431:0]        link_operand;
wire [431:0]        load_data;

generate
    for (g = 0; g < LANES; g = g + 1) begin : g_cmac
        wire [50:0] t = lane_term[51*g+50:51*g];
        wire [8:0]  w = lane_write[9*g+8:9*g];

        assign a_scalar[g] = t[50];
        assign a_matrix[3*g+2:3*g] = t[49:47];
        assign a_element[4*g+3:4*g] = t[46:43];
        assign b_source[2*g+1:2*g] = t[37:36];
        assign b_matrix[3*g+2:3*g] = t[35:33];
        assign b_element[4*g+3:4*g] = t[32:29];
        assign b_code[5*g+4:5*g] = t[28:24];
        assign write_enable[g] = w[8];
        assign write_scalar[g] = w[7];
        assign write_register[3*g+2:3*g] = w[6:4];
        assign write_element[4*g+3:4*g] = w[3:0];
        assign read_valid[g] = lane_read[16*g+15];
        assign read_element[4*g+3:4*g] = lane_read[16*g+10:16*g+7];
        assign read_mode[2*g+1:2*g] = lane_read[16*g+6:16*g+5];
        assign read_code[5*g+4:5*g] = lane_read[16*g+4:16*g];
        assign read_next_scalar[g] = lane_read_next[8*g+7];
        assign read_next_register[3*g+2:3*g] = lane_read_next[8*g+6:8*g+4];
        assign read_next_element[4*g+3:4*g] = lane_read_next[8*g+3:8*g];
        assign next_scalar[g] = lane_write_next[8*g+7];
        assign next_register[3*g+2:3*g] = lane_write_next[8*g+6:8*g+4];
        assign next_element[4*g+3:4*g] = lane_write_next[8*g+3:8*g];

        cmac_lane u_lane (
            .clk       (clk),
            .rst_n     (rst_n),
            .issue     (lane_valid[g]),
            .a_re      (a_value[48*g+23:48*g]),
            .a_im      (a_value[48*g+47:48*g+24]),
            .b_re      (b_value[48*g+23:48*g]),
            .b_im      (b_value[48*g+47:48*g+24]),
            .conj_a    (t[23]),
            .conj_b    (t[22]),
            .negate    (t[21]),
            .clear     (lane_clear[g]),
            .shift     (t[20:16]),
            .addend_re (addend[48*g+23:48*g]),
            .addend_im (addend[48*g+47:48*g+24]),
            .acc_re    (acc[48*g+23:48*g]),
            .acc_im    (acc[48*g+47:48*g+24])
        );
    end
endgenerate

matrix_regs #(
    .LANES (LANES)
) u_registers (
    .clk              (clk),
    .scan_enable      (scan_enable),
    .a_scalar         (a_scalar),
    .a_matrix         (a_matrix),
    .a_element        (a_element),
    .a_code           (lane_term[42:38]),
    .b_source         (b_source),
    .b_matrix         (b_matrix),
    .b_element        (b_element),
    .b_code           (b_code),
    .link             (link_operand),
    .a_value          (a_value),
    .b_value          (b_value),
    .write_enable     (write_enable),
    .write_scalar     (write_scalar),
    .write_register   (write_register),
    .write_element    (write_element),
    .read_valid       (read_valid),
    .read_element     (read_element),
    .read_mode        (read_mode),
    .read_code        (read_code),
    .read_next_scalar   (read_next_scalar),
    .read_next_register (read_next_register),
    .read_next_element  (read_next_element),
    .addend           (addend),
    .next_scalar      (next_scalar),
    .next_register    (next_register),
    .next_element     (next_element),
    .acc              (acc),
    .load_enable      (load_pending),
    .load_register    (load_register),
    .load_data        (load_data),
    .seed_enable      (issue_seed),
    .seed_select      (writes_z),
    .seed_value       (seed_value),
    .seed_source      (seed_source),
    .seed_input       (seed_input),
    .store_select     (store_select),
    .store_data       (store_data),
    .c0               (c0),
    .c1               (c1),
    .eps              (eps),
    .constant_address (constant_address),
    .constant_value   (constant_value)
);

// site of the current iteration
wire       site_x = parity ^ rank[0] ^ rank[1] ^ rank[3];
wire [6:0] site = {rank[3], rank[2:1], group[1], rank[0], group[0], site_x};
wire [5:0] cache_slot = relative ? cache_address + {n, 2'd0} : cache_address;

// whole-matrix loads, written one cycle after issue
always @(posedge clk) begin
    if (!rst_n) begin
        load_pending <= 1'b0;
    end else begin
        load_pending <= issue_ldl | issue_cld | issue_mld;
    end
end

always @(posedge clk) begin
    if (issue_ldl | issue_cld | issue_mld) begin
        load_register <= dst;
    end
end

// Each select drives 432 bits, so each of the nine 48-bit elements takes its own copy, element e in bits
// 2e+1:2e. Keep stops synthesis from merging the copies back into one register.
(* keep *)
always @(posedge clk) begin
    if (issue_ldl | issue_cld | issue_mld) begin
        load_slot <= {9{head}};
        load_source <= {9{issue_ldl ? SOURCE_LINK : issue_cld ? SOURCE_CACHE : SOURCE_MOMENTUM}};
    end
end

// staple caches, real parts in cache 0 and imaginary parts in cache 1
wire [255:0] cache_real;
wire [255:0] cache_imag;
wire [215:0] store_real;
wire [215:0] store_imag;
wire [431:0] cache_matrix;

generate
    for (g = 0; g < 9; g = g + 1) begin : g_cache_element
        assign store_real[24*g+23:24*g] = store_data[48*g+23:48*g];
        assign store_imag[24*g+23:24*g] = store_data[48*g+47:48*g+24];
        assign cache_matrix[48*g+47:48*g] = {cache_imag[24*g+23:24*g], cache_real[24*g+23:24*g]};
    end
endgenerate

sram_64x256 staple_cache_0 (
    .clk   (clk),
    .ce    (issue_cld | issue_cst),
    .we    (issue_cst),
    .addr  (cache_slot),
    .wdata ({40'd0, store_real}),
    .rdata (cache_real)
);

sram_64x256 staple_cache_1 (
    .clk   (clk),
    .ce    (issue_cld | issue_cst),
    .we    (issue_cst),
    .addr  (cache_slot),
    .wdata ({40'd0, store_imag}),
    .rdata (cache_imag)
);

// momentum stage
assign mom_ce = issue_mld | issue_mst;
assign mom_we = issue_mst;
assign mom_addr = {rank, mu};
assign mom_wdata = {64'd0, momentum_word};

// write-back of rows 0 and 1
writeback u_writeback (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .start       (issue_wb),
    .mu          (mu),
    .site        (site),
    .matrix      (store_data),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_mu       (wb_mu),
    .wb_addr     (wb_addr),
    .wb_data     (wb_data)
);

// microcode, link lists, site order and constants
wire [9:0] fetch_address = start ? {kind, 9'd0} : fetch_pointer;
wire [3:0] order_n = start ? 4'd0 : n + 4'd1;
wire [3:0] fetch_order_n = start ? 4'd0 : fetch_n;

microcode_rom u_rom (
    .pc               (pc),
    .instruction      (rom_instruction),
    .link_address     (fetch_address),
    .link_entry       (link_entry),
    .order_address    ({kind, order_n}),
    .order_rank       (order_rank),
    .constant_address (constant_address[3:0]),
    .constant_value   (constant_value[23:0])
);

// The site order and the constants have one read port each in the ROM, so the prefetcher and every extra
// constant lookup use their own copy, of which synthesis keeps only that table.
microcode_rom u_fetch_order_rom (
    .pc               (10'd0),
    .instruction      (),
    .link_address     (10'd0),
    .link_entry       (),
    .order_address    ({kind, fetch_order_n}),
    .order_rank       (fetch_rank),
    .constant_address (4'd0),
    .constant_value   ()
);

generate
    for (g = 1; g < CONSTANTS; g = g + 1) begin : g_constant
        microcode_rom u_constant_rom (
            .pc               (10'd0),
            .instruction      (),
            .link_address     (10'd0),
            .link_entry       (),
            .order_address    (5'd0),
            .order_rank       (),
            .constant_address (constant_address[4*g+3:4*g]),
            .constant_value   (constant_value[24*g+23:24*g])
        );
    end
endgenerate

// prefetch: list entry and site rank, then link resolution, then the request
wire request_take = request_valid & ~reserved[alloc_pointer] & ~request_spacing
                    & (request_local ? rd_ready : halo_ready);
wire request_free = ~request_valid | request_take;
wire entry_move = entry_valid & request_free;
wire entry_load = start | (fetch_active & (~entry_valid | entry_move));

always @(posedge clk) begin
    if (!rst_n) begin
        fetch_active <= 1'b0;
        fetch_pointer <= 10'd0;
        fetch_n <= 4'd0;
        entry_valid <= 1'b0;
        request_valid <= 1'b0;
        request_spacing <= 1'b0;
    end else begin
        if (entry_load) begin
            fetch_active <= ~(link_entry[12] & (fetch_order_n == 4'd15));
            fetch_pointer <= link_entry[12] ? {kind, 9'd0} : fetch_address + 10'd1;
            fetch_n <= fetch_order_n + {3'd0, link_entry[12]};
        end
        if (entry_load) begin
            entry_valid <= 1'b1;
        end else if (entry_move) begin
            entry_valid <= 1'b0;
        end
        if (start) begin
            request_valid <= 1'b0;
        end else if (entry_move) begin
            request_valid <= 1'b1;
        end else if (request_take) begin
            request_valid <= 1'b0;
        end
        request_spacing <= request_take;
    end
end

always @(posedge clk) begin
    if (entry_load) begin
        entry <= link_entry[11:0];
        entry_rank <= fetch_rank;
    end
end

// link resolution: window coordinate plus offset, wrapped on the global lattice
wire [1:0] grid_x = grid[1:0];
wire [1:0] grid_y = grid[3:2];
wire [1:0] grid_z = grid[5:4];
wire [1:0] grid_t = grid[7:6];
wire [2:0] shift_y = {1'b0, grid_x};
wire [2:0] shift_z = {1'b0, grid_x} + {1'b0, grid_y};
wire [2:0] shift_t = shift_z + {1'b0, grid_z};
wire [2:0] own_x = partition_id & ((3'd1 << grid_x) - 3'd1);
wire [2:0] own_y = (partition_id >> shift_y) & ((3'd1 << grid_y) - 3'd1);
wire [2:0] own_z = (partition_id >> shift_z) & ((3'd1 << grid_z) - 3'd1);
wire [2:0] own_t = (partition_id >> shift_t) & ((3'd1 << grid_t) - 3'd1);

wire [2:0] step1 = entry[7:5];
wire [2:0] step2 = entry[2:0];
wire [1:0] dir1 = entry[9:8];
wire [1:0] dir2 = entry[4:3];

function [6:0] offset;
    input [1:0] dimension;
    input [1:0] d1;
    input [2:0] n1;
    input [1:0] d2;
    input [2:0] n2;
    begin
        offset = ((d1 == dimension) ? {{4{n1[2]}}, n1} : 7'd0) + ((d2 == dimension) ? {{4{n2[2]}}, n2} : 7'd0);
    end
endfunction

wire       entry_x = parity ^ entry_rank[0] ^ entry_rank[1] ^ entry_rank[3];
wire [6:0] global_x = {2'd0, own_x, 2'd0} + {5'd0, group[0], entry_x} + offset(2'd0, dir1, step1, dir2, step2);
wire [6:0] global_y = {2'd0, own_y, 2'd0} + {5'd0, group[1], entry_rank[0]} + offset(2'd1, dir1, step1, dir2, step2);
wire [6:0] global_z = {2'd0, own_z, 2'd0} + {5'd0, entry_rank[2:1]} + offset(2'd2, dir1, step1, dir2, step2);
wire [6:0] global_t = {3'd0, own_t, 1'b0} + {6'd0, entry_rank[3]} + offset(2'd3, dir1, step1, dir2, step2);
wire [6:0] wrapped_x = global_x & ((7'd4 << grid_x) - 7'd1);
wire [6:0] wrapped_y = global_y & ((7'd4 << grid_y) - 7'd1);
wire [6:0] wrapped_z = global_z & ((7'd4 << grid_z) - 7'd1);
wire [6:0] wrapped_t = global_t & ((7'd2 << grid_t) - 7'd1);
wire [2:0] owner = wrapped_x[4:2] | (wrapped_y[4:2] << shift_y) | (wrapped_z[4:2] << shift_z)
                   | (wrapped_t[3:1] << shift_t);
wire [6:0] owner_site = {wrapped_t[0], wrapped_z[1:0], wrapped_y[1:0], wrapped_x[1:0]};

always @(posedge clk) begin
    if (entry_move) begin
        request_local <= (owner == partition_id);
        request_partition <= owner;
        request_mu <= entry[11:10];
        request_site <= owner_site;
    end
end

wire request_open = request_valid & ~reserved[alloc_pointer] & ~request_spacing;

assign rd_valid = request_open & request_local;
assign rd_mu = request_mu;
assign rd_site = request_site;
assign halo_valid = request_open & ~request_local;
assign halo_partition = request_partition;
assign halo_mu = request_mu;
assign halo_site = request_site;

// link FIFO: slots reserved in request order, filled as rows return, rebuilt in order, consumed in order
// A MUL that reads the head slot frees it only when it ends, so a later LDL can free the next slot first. The
// next request still waits for the slot four requests back, which keeps the slots a ring.
wire halo_take = request_take & ~request_local;
wire halo_accept = halo_rsp_valid & ~rd_done;
wire fill = rd_done | halo_accept;
wire [1:0] fill_slot = rd_done ? local_pipe_slot[5:4] : halo_queue[halo_read];
wire [107:0] fill_row0 = rd_done ? rd_row0 : halo_row0;
wire [107:0] fill_row1 = rd_done ? rd_row1 : halo_row1;
wire release_ldl = issue_ldl;
wire release_bl = bl_pending & (lane_free == 5'd1);
wire rebuild_start = filled[rebuild_pointer] & ~rebuilt[rebuild_pointer] & (rebuild_gap == 3'd0);

wire        rebuild_write;
wire [1:0]  rebuild_slot;
wire [1:0]  rebuild_column;
wire [47:0] rebuild_value;
wire [1:0]  rebuild_select;
wire [863:0] slot_rows;
wire [575:0] slot_third;

assign halo_rsp_ready = ~rd_done;

always @(posedge clk) begin
    if (!rst_n | start) begin
        reserved <= 4'd0;
        alloc_pointer <= 2'd0;
        head <= 2'd0;
        rebuild_pointer <= 2'd0;
        rebuild_gap <= 3'd0;
        filled <= 4'd0;
        rebuilt <= 4'd0;
        halo_write <= 2'd0;
        halo_read <= 2'd0;
        bl_pending <= 1'b0;
    end else begin
        if (request_take) begin
            alloc_pointer <= alloc_pointer + 2'd1;
        end
        if (halo_take) begin
            halo_write <= halo_write + 2'd1;
        end
        if (halo_accept) begin
            halo_read <= halo_read + 2'd1;
        end
        if (rebuild_start) begin
            rebuild_pointer <= rebuild_pointer + 2'd1;
            rebuild_gap <= 3'd5;
        end else if (rebuild_gap != 3'd0) begin
            rebuild_gap <= rebuild_gap - 3'd1;
        end
        if (issue_ldl | issue_bl) begin
            head <= head + 2'd1;
        end
        if (issue_bl) begin
            bl_pending <= 1'b1;
        end else if (release_bl) begin
            bl_pending <= 1'b0;
        end
        for (j = 0; j < 4; j = j + 1) begin
            if ((release_ldl & (head == j[1:0])) | (release_bl & (bl_slot == j[1:0]))) begin
                reserved[j] <= 1'b0;
                filled[j] <= 1'b0;
                rebuilt[j] <= 1'b0;
            end else begin
                if (request_take & (alloc_pointer == j[1:0])) begin
                    reserved[j] <= 1'b1;
                end
                if (fill & (fill_slot == j[1:0])) begin
                    filled[j] <= 1'b1;
                end
                if (rebuild_write & (rebuild_slot == j[1:0]) & (rebuild_column == 2'd2)) begin
                    rebuilt[j] <= 1'b1;
                end
            end
        end
    end
end

always @(posedge clk) begin
    local_pipe_slot <= {local_pipe_slot[3:0], alloc_pointer};
    if (halo_take) begin
        halo_queue[halo_write] <= alloc_pointer;
    end
    if (issue_bl) begin
        bl_slot <= head;
    end
end

genvar c;
generate
    for (g = 0; g < 4; g = g + 1) begin : g_slot
        // slot words stored inverted, as the matrix registers, to save the flops' output inverters
        reg  [215:0] rows_n;
        wire [143:0] third;
        wire         rows_clk;

        clock_gate u_rows_gate (
            .clk         (clk),
            .enable      (fill & (fill_slot == g)),
            .test_enable (scan_enable),
            .gated_clk   (rows_clk)
        );

        always @(posedge rows_clk) begin
            rows_n <= ~{fill_row1, fill_row0};
        end

        for (c = 0; c < 3; c = c + 1) begin : g_third
            reg  [47:0] value_n;
            wire        third_clk;

            clock_gate u_third_gate (
                .clk         (clk),
                .enable      (rebuild_write & (rebuild_slot == g) & (rebuild_column == c)),
                .test_enable (scan_enable),
                .gated_clk   (third_clk)
            );

            always @(posedge third_clk) begin
                value_n <= ~rebuild_value;
            end

            assign third[48*c+47:48*c] = ~value_n;
        end

        assign slot_rows[216*g+215:216*g] = ~rows_n;
        assign slot_third[144*g+143:144*g] = third;
    end
endgenerate

always @(posedge clk) begin
    if (rebuild_start) begin
        rebuild_current <= rebuild_pointer;
    end
end

assign rebuild_select = rebuild_start ? rebuild_pointer : rebuild_current;

row_rebuild u_rebuild (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (rebuild_start),
    .slot         (rebuild_pointer),
    .row0         (slot_rows[216*rebuild_select +: 108]),
    .row1         (slot_rows[216*rebuild_select+108 +: 108]),
    .write_enable (rebuild_write),
    .write_slot   (rebuild_slot),
    .write_column (rebuild_column),
    .write_value  (rebuild_value)
);

// link operands: rows 0 and 1 scaled to 22 fraction bits, row 2 as rebuilt
function [431:0] link_matrix;
    input [215:0] rows;
    input [143:0] third;
    integer k;
    begin
        for (k = 0; k < 6; k = k + 1) begin
            link_matrix[48*k +: 48] = {rows[36*k+18 +: 18], 6'd0, rows[36*k +: 18], 6'd0};
        end
        link_matrix[431:288] = third;
    end
endfunction

// The lane reads the link element a cycle after the term, so the slot is registered with the term. A slot
// released by the last term is written again three cycles later at the earliest, so its words are still there.
wire [1:0]  operand_slot = lane_idle ? head : bl_slot;
reg  [17:0] operand_slot_held;

// one copy for each element, kept as the load selects
(* keep *)
always @(posedge clk) begin
    operand_slot_held <= {9{operand_slot}};
end

// link words of the four slots
wire [1727:0] slot_matrix;

generate
    for (g = 0; g < 4; g = g + 1) begin : g_slot_matrix
        assign slot_matrix[432*g+431:432*g] = link_matrix(slot_rows[216*g+215:216*g], slot_third[144*g+143:144*g]);
    end
endgenerate

// element selects
generate
    for (g = 0; g < 9; g = g + 1) begin : g_element_select
        wire [1:0]  operand_select = operand_slot_held[2*g+1:2*g];
        wire [1:0]  load_select = load_slot[2*g+1:2*g];
        wire [1:0]  source = load_source[2*g+1:2*g];
        wire [47:0] link_load = slot_matrix[432*load_select+48*g +: 48];
        wire [47:0] cache_load = cache_matrix[48*g+47:48*g];
        wire [47:0] momentum_load = expanded[48*g+47:48*g];

        assign link_operand[48*g+47:48*g] = slot_matrix[432*operand_select+48*g +: 48];

        // The source bits drive the multiplexer selects directly, with no compare in front: bit 1 picks the
        // momentum, bit 0 the cache. Code 3 is never loaded.
        assign load_data[48*g+47:48*g] = source[1] ? momentum_load : source[0] ? cache_load : link_load;
    end
endgenerate

endmodule
