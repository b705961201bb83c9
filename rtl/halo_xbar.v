module halo_xbar (
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire          scan_enable,
  input  wire [7:0]    req_in_valid,
  output wire [7:0]    req_in_ready,
  input  wire [23:0]   req_in_dest,
  input  wire [15:0]   req_in_tag,
  input  wire [71:0]   req_in_addr,
  output wire [7:0]    req_out_valid,
  input  wire [7:0]    req_out_ready,
  output wire [23:0]   req_out_src,
  output wire [15:0]   req_out_tag,
  output wire [71:0]   req_out_addr,
  input  wire [7:0]    rsp_in_valid,
  output wire [7:0]    rsp_in_ready,
  input  wire [23:0]   rsp_in_dest,
  input  wire [15:0]   rsp_in_tag,
  input  wire [7:0]    rsp_in_last,
  input  wire [1023:0] rsp_in_data,
  output wire [7:0]    rsp_out_valid,
  input  wire [7:0]    rsp_out_ready,
  output wire [15:0]   rsp_out_tag,
  output wire [7:0]    rsp_out_last,
  output wire [1023:0] rsp_out_data
);

  // request bus per input: {tag, addr}, response bus per input: {dest, tag, last, data}
  localparam REQ_WIDTH = 11;
  localparam RSP_WIDTH = 131;
  localparam RSP_ENTRY = 139;

  wire [63:0]             req_request;
  wire [63:0]             req_grant;
  wire [8*REQ_WIDTH-1:0]  req_head;
  wire [63:0]             rsp_request;
  wire [63:0]             rsp_pass;
  wire [8*RSP_WIDTH-1:0]  rsp_head;

  function [7:0] lowest_one;
    input [7:0] vector;
    integer j;
    begin
      for (j = 0; j < 8; j = j + 1) begin
        lowest_one[j] = vector[j] & ~|(vector & ((8'd1 << j) - 8'd1));
      end
    end
  endfunction

  function [7:0] above_one;
    input [7:0] grant;
    integer j;
    begin
      for (j = 0; j < 8; j = j + 1) begin
        above_one[j] = |(grant & ((8'd1 << j) - 8'd1));
      end
    end
  endfunction

  function [7:0] one_hot;
    input [2:0] index;
    begin
      one_hot = 8'd1 << index;
    end
  endfunction

  function [2:0] encode;
    input [7:0] grant;
    begin
      encode[0] = grant[1] | grant[3] | grant[5] | grant[7];
      encode[1] = grant[2] | grant[3] | grant[6] | grant[7];
      encode[2] = grant[4] | grant[5] | grant[6] | grant[7];
    end
  endfunction

  genvar i;
  genvar o;

  // input skid stages
  // the destination is decoded to one-hot on entry to keep the arbiter path short
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_input
      reg  [7:0]           req_main_dest;
      reg  [7:0]           req_skid_dest;
      reg  [REQ_WIDTH-1:0] req_main;
      reg  [REQ_WIDTH-1:0] req_skid;
      reg                  req_main_valid;
      reg                  req_skid_valid;
      wire                 req_accept;
      wire                 req_take;
      wire [REQ_WIDTH-1:0] req_word;
      wire [7:0]           req_dest;
      reg  [RSP_ENTRY-1:0] rsp_main;
      reg  [RSP_ENTRY-1:0] rsp_skid;
      reg                  rsp_main_valid;
      reg                  rsp_skid_valid;
      wire                 rsp_main_clk;
      wire                 rsp_skid_clk;
      wire                 rsp_accept;
      wire                 rsp_take;
      wire                 rsp_main_free;
      wire                 rsp_main_load;
      wire                 rsp_skid_load;
      wire [RSP_ENTRY-1:0] rsp_word;

      // request
      assign req_in_ready[i] = ~req_skid_valid;
      assign req_accept = req_in_valid[i] & ~req_skid_valid;
      assign req_word = {req_in_tag[2*i +: 2], req_in_addr[9*i +: 9]};
      assign req_dest = one_hot(req_in_dest[3*i +: 3]);
      assign req_take = req_grant[i] | req_grant[8+i] | req_grant[16+i] | req_grant[24+i] | req_grant[32+i] | req_grant[40+i] | req_grant[48+i] | req_grant[56+i];

      always @(posedge core_clk) begin
        if (!core_rst_n) begin
          req_main_valid <= 1'b0;
          req_skid_valid <= 1'b0;
        end else if (~req_main_valid | req_take) begin
          req_main_valid <= req_skid_valid | req_accept;
          req_skid_valid <= 1'b0;
        end else if (req_accept) begin
          req_skid_valid <= 1'b1;
        end
      end

      always @(posedge core_clk) begin
        if (~req_main_valid | req_take) begin
          req_main_dest <= req_skid_valid ? req_skid_dest : req_dest;
          req_main <= req_skid_valid ? req_skid : req_word;
        end
        if (req_main_valid & ~req_take & req_accept) begin
          req_skid_dest <= req_dest;
          req_skid <= req_word;
        end
      end

      assign req_head[REQ_WIDTH*i +: REQ_WIDTH] = req_main;

      // response
      // only a registered grant takes a word, so the take is a few gates from registers and drives just the
      // valid flags and two clock gates
      assign rsp_in_ready[i] = ~rsp_skid_valid;
      assign rsp_accept = rsp_in_valid[i] & ~rsp_skid_valid;
      assign rsp_word = {one_hot(rsp_in_dest[3*i +: 3]), rsp_in_tag[2*i +: 2], rsp_in_last[i], rsp_in_data[128*i +: 128]};
      assign rsp_take = rsp_pass[i] | rsp_pass[8+i] | rsp_pass[16+i] | rsp_pass[24+i] | rsp_pass[32+i] | rsp_pass[40+i] | rsp_pass[48+i] | rsp_pass[56+i];
      assign rsp_main_free = ~rsp_main_valid | rsp_take;
      assign rsp_main_load = rsp_main_free & (rsp_skid_valid | rsp_accept);
      assign rsp_skid_load = rsp_accept & ~rsp_main_free;

      always @(posedge core_clk) begin
        if (!core_rst_n) begin
          rsp_main_valid <= 1'b0;
          rsp_skid_valid <= 1'b0;
        end else begin
          rsp_main_valid <= ~rsp_main_free | rsp_skid_valid | rsp_accept;
          rsp_skid_valid <= rsp_skid_load | (rsp_skid_valid & ~rsp_main_free);
        end
      end

      clock_gate u_rsp_main_gate (
        .clk         (core_clk),
        .enable      (rsp_main_load),
        .test_enable (scan_enable),
        .gated_clk   (rsp_main_clk)
      );

      clock_gate u_rsp_skid_gate (
        .clk         (core_clk),
        .enable      (rsp_skid_load),
        .test_enable (scan_enable),
        .gated_clk   (rsp_skid_clk)
      );

      always @(posedge rsp_main_clk) begin
        rsp_main <= rsp_skid_valid ? rsp_skid : rsp_word;
      end

      always @(posedge rsp_skid_clk) begin
        rsp_skid <= rsp_word;
      end

      assign rsp_head[RSP_WIDTH*i +: RSP_WIDTH] = rsp_main[RSP_WIDTH-1:0];

      // requests as seen by each output
      for (o = 0; o < 8; o = o + 1) begin : g_request
        assign req_request[8*o+i] = req_main_valid & req_main_dest[o];
        assign rsp_request[8*o+i] = rsp_main_valid & rsp_main[RSP_WIDTH+o];
      end
    end
  endgenerate

  // output stages
  generate
    for (o = 0; o < 8; o = o + 1) begin : g_output
      reg  [7:0]           req_mask;
      reg  [13:0]          req_main;
      reg  [13:0]          req_skid;
      reg                  req_main_valid;
      reg                  req_skid_valid;
      wire [7:0]           req_candidates;
      wire [7:0]           req_pick;
      wire                 req_load;
      wire [7:0]           req_above;
      wire                 req_take;
      wire [REQ_WIDTH-1:0] req_selected;
      wire [13:0]          req_word;
      reg  [7:0]           rsp_mask;
      reg  [7:0]           rsp_owner;
      reg  [RSP_WIDTH-1:0] rsp_port;
      reg  [RSP_WIDTH-1:0] rsp_skid;
      reg                  rsp_port_valid;
      reg                  rsp_skid_valid;
      wire                 rsp_port_clk;
      wire                 rsp_skid_clk;
      wire                 rsp_move;
      wire                 rsp_port_free;
      wire                 rsp_port_load;
      wire                 rsp_skid_load;
      wire                 rsp_free;
      wire [7:0]           rsp_candidates;
      wire [7:0]           rsp_masked;
      wire [7:0]           rsp_pick;
      wire [RSP_WIDTH-1:0] rsp_selected;

      // request arbitration, round-robin from the input after the last grant
      assign req_candidates = req_request[8*o +: 8];
      assign req_pick = |(req_candidates & req_mask) ? lowest_one(req_candidates & req_mask) : lowest_one(req_candidates);
      assign req_grant[8*o +: 8] = req_pick & {8{~req_skid_valid}};
      assign req_load = |req_grant[8*o +: 8];
      assign req_above = above_one(req_grant[8*o +: 8]);

      assign req_selected = (req_head[REQ_WIDTH*0 +: REQ_WIDTH] & {REQ_WIDTH{req_grant[8*o+0]}}) | (req_head[REQ_WIDTH*1 +: REQ_WIDTH] & {REQ_WIDTH{req_grant[8*o+1]}}) | (req_head[REQ_WIDTH*2 +: REQ_WIDTH] & {REQ_WIDTH{req_grant[8*o+2]}}) | (req_head[REQ_WIDTH*3 +: REQ_WIDTH] & {REQ_WIDTH{req_grant[8*o+3]}}) | (req_head[REQ_WIDTH*4 +: REQ_WIDTH] & {REQ_WIDTH{req_grant[8*o+4]}}) | (req_head[REQ_WIDTH*5 +: REQ_WIDTH] & {REQ_WIDTH{req_grant[8*o+5]}}) | (req_head[REQ_WIDTH*6 +: REQ_WIDTH] & {REQ_WIDTH{req_grant[8*o+6]}}) | (req_head[REQ_WIDTH*7 +: REQ_WIDTH] & {REQ_WIDTH{req_grant[8*o+7]}});

      assign req_word = {encode(req_grant[8*o +: 8]), req_selected};
      assign req_take = req_main_valid & req_out_ready[o];

      always @(posedge core_clk) begin
        if (!core_rst_n) begin
          req_mask <= 8'd0;
          req_main_valid <= 1'b0;
          req_skid_valid <= 1'b0;
        end else begin
          if (req_load) begin
            req_mask <= req_above;
          end
          if (~req_main_valid | req_take) begin
            req_main_valid <= req_skid_valid | req_load;
            req_skid_valid <= 1'b0;
          end else if (req_load) begin
            req_skid_valid <= 1'b1;
          end
        end
      end

      always @(posedge core_clk) begin
        if (~req_main_valid | req_take) begin
          req_main <= req_skid_valid ? req_skid : req_word;
        end
        if (req_main_valid & ~req_take & req_load) begin
          req_skid <= req_word;
        end
      end

      assign req_out_valid[o] = req_main_valid;
      assign req_out_src[3*o +: 3] = req_main[13:11];
      assign req_out_tag[2*o +: 2] = req_main[10:9];
      assign req_out_addr[9*o +: 9] = req_main[8:0];

      // response arbitration
      // the grant is decided a cycle ahead and held in rsp_owner, which selects the word and takes it from the
      // input. An owner keeps the output from word 0 until the last word has passed, so the two words of a link
      // reach the requester back to back and never interleave with another link. The input whose last word
      // passes in this cycle is left out of the next decision, because its next word is not yet in place.
      // A word passes while the skid register is empty, so the client's ready reaches only the port and skid
      // registers of its own output, not the arbitration or the input stages
      assign rsp_pass[8*o +: 8] = rsp_owner & rsp_request[8*o +: 8] & {8{~rsp_skid_valid}};
      assign rsp_move = |rsp_pass[8*o +: 8];

      assign rsp_selected = (rsp_head[RSP_WIDTH*0 +: RSP_WIDTH] & {RSP_WIDTH{rsp_owner[0]}}) | (rsp_head[RSP_WIDTH*1 +: RSP_WIDTH] & {RSP_WIDTH{rsp_owner[1]}}) | (rsp_head[RSP_WIDTH*2 +: RSP_WIDTH] & {RSP_WIDTH{rsp_owner[2]}}) | (rsp_head[RSP_WIDTH*3 +: RSP_WIDTH] & {RSP_WIDTH{rsp_owner[3]}}) | (rsp_head[RSP_WIDTH*4 +: RSP_WIDTH] & {RSP_WIDTH{rsp_owner[4]}}) | (rsp_head[RSP_WIDTH*5 +: RSP_WIDTH] & {RSP_WIDTH{rsp_owner[5]}}) | (rsp_head[RSP_WIDTH*6 +: RSP_WIDTH] & {RSP_WIDTH{rsp_owner[6]}}) | (rsp_head[RSP_WIDTH*7 +: RSP_WIDTH] & {RSP_WIDTH{rsp_owner[7]}});

      assign rsp_free = ~|rsp_owner | (rsp_move & rsp_selected[128]);
      assign rsp_candidates = rsp_request[8*o +: 8] & ~rsp_owner;
      assign rsp_masked = rsp_candidates & rsp_mask;
      assign rsp_pick = |rsp_masked ? lowest_one(rsp_masked) : lowest_one(rsp_candidates);

      // port and skid loads
      assign rsp_port_free = ~rsp_port_valid | rsp_out_ready[o];
      assign rsp_port_load = rsp_port_free & (rsp_skid_valid | rsp_move);
      assign rsp_skid_load = rsp_move & ~rsp_port_free;

      always @(posedge core_clk) begin
        if (!core_rst_n) begin
          rsp_mask <= 8'd0;
          rsp_owner <= 8'd0;
          rsp_port_valid <= 1'b0;
          rsp_skid_valid <= 1'b0;
        end else begin
          if (rsp_free) begin
            rsp_owner <= rsp_pick;
            if (|rsp_pick) begin
              rsp_mask <= above_one(rsp_pick);
            end
          end
          rsp_port_valid <= ~rsp_port_free | rsp_skid_valid | rsp_move;
          rsp_skid_valid <= rsp_skid_load | (rsp_skid_valid & ~rsp_port_free);
        end
      end

      clock_gate u_rsp_port_gate (
        .clk         (core_clk),
        .enable      (rsp_port_load),
        .test_enable (scan_enable),
        .gated_clk   (rsp_port_clk)
      );

      clock_gate u_rsp_skid_gate (
        .clk         (core_clk),
        .enable      (rsp_skid_load),
        .test_enable (scan_enable),
        .gated_clk   (rsp_skid_clk)
      );

      always @(posedge rsp_port_clk) begin
        rsp_port <= rsp_skid_valid ? rsp_skid : rsp_selected;
      end

      always @(posedge rsp_skid_clk) begin
        rsp_skid <= rsp_selected;
      end

      assign rsp_out_valid[o] = rsp_port_valid;
      assign rsp_out_tag[2*o +: 2] = rsp_port[130:129];
      assign rsp_out_last[o] = rsp_port[128];
      assign rsp_out_data[128*o +: 128] = rsp_port[127:0];
    end
  endgenerate

endmodule
