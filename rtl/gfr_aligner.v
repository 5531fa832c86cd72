// ============================================================================
// gfr_aligner.v : removal of the outer headers by funnel shift
// ============================================================================

module gfr_aligner (
    input  wire         clk,
    input  wire         rst,
    input  wire         head_hold,

    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_keep,
    input  wire         in_sop,
    input  wire         in_eop,
    input  wire         in_err,
    input  wire [189:0] in_desc,

    output reg          out_valid,
    output reg  [511:0] out_data,
    output reg  [63:0]  out_keep,
    output reg          out_sop,
    output reg          out_eop,
    output reg          out_err,
    output wire [189:0] out_desc,

    output wire         busy
);

`include "gfr_params.vh"

    wire adv = ~head_hold;

    // Byte count of a contiguous keep: bit k is set where a run of 2^k
    // bytes ends in an odd-numbered block.
    function automatic [6:0] keep_count;
        input [63:0] keep;
        integer bit_index;
        integer block;
        begin
            keep_count = {keep[63], 6'd0};
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
                for (block = 1; block * (1 << bit_index) < 64; block = block + 2)
                    keep_count[bit_index] = keep_count[bit_index] | (keep[block * (1 << bit_index) - 1] & ~keep[(block + 1) * (1 << bit_index) - 1]);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Look-ahead buffer
    // ------------------------------------------------------------------------
    // Output beat i of a packet is made from input beats i + drop and
    // i + drop + 1, where drop is 1 when strip is 64 or more. It leaves when
    // input beat i does, so every packet leaves in the slot where it came in
    // and the spacing of packet starts is kept. Beat i waits in hold_a until
    // the two beats after it are here, or until the packet ends, which takes
    // longer than two cycles only when the input has a gap in the packet.
    reg         hold_a_valid;
    reg [511:0] hold_a_data;
    reg [6:0]   hold_a_count;
    reg         hold_a_eop;
    reg         hold_a_err;

    reg         hold_b_valid;
    reg [511:0] hold_b_data;
    reg [6:0]   hold_b_count;
    reg         hold_b_sop;
    reg         hold_b_eop;
    reg         hold_b_err;

    wire [6:0] in_count = keep_count(in_keep);

    wire consume = hold_a_valid & (hold_a_eop | (hold_b_valid & (hold_b_eop | in_valid)));

    // Beats move from the input through hold_b to hold_a on every cycle
    // unless hold_a waits. Moving in from the input straight to hold_a would
    // shorten the latency of one packet against the one before it.
    wire a_moves = ~hold_a_valid | consume;
    wire b_loads = a_moves | ~hold_b_valid;

    wire new_packet = adv & a_moves & hold_b_valid & hold_b_sop;

    always @(posedge clk) begin
        if (rst) begin
            hold_a_valid <= 1'b0;
            hold_b_valid <= 1'b0;
        end else if (adv) begin
            if (a_moves)
                hold_a_valid <= hold_b_valid;
            if (b_loads)
                hold_b_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (adv & a_moves) begin
            hold_a_data  <= hold_b_data;
            hold_a_count <= hold_b_count;
            hold_a_eop   <= hold_b_eop;
            hold_a_err   <= hold_b_err;
        end
        if (adv & b_loads) begin
            hold_b_data  <= in_data;
            hold_b_count <= in_count;
            hold_b_sop   <= in_sop;
            hold_b_eop   <= in_eop;
            hold_b_err   <= in_err;
        end
    end

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------
    // The parser holds its descriptor until the next packet starts, and a
    // first beat spends one cycle in hold_b, so in_desc still belongs to the
    // packet when its first beat enters hold_a.
    reg [DESC_W-1:0] packet_desc;
    reg              packet_drop;
    reg [5:0]        packet_shift;
    reg              packet_first;
    reg              packet_done;

    // Shift selects, one copy for each 64-bit lane they steer
    reg [15:0]       select_drop;
    reg [11:0]       select_32;
    reg [9:0]        select_16;
    reg [8:0]        select_8;
    reg [8:0]        select_4;
    reg [8:0]        select_2;
    reg [7:0]        select_1;

    wire [6:0] in_strip = in_desc[D_STRIP_LSB +: 7];

    always @(posedge clk) begin
        if (new_packet) begin
            packet_desc  <= in_desc;
            packet_drop  <= in_strip[6];
            packet_shift <= in_strip[5:0];
            select_drop  <= {16{in_strip[6]}};
            select_32    <= {12{in_strip[5]}};
            select_16    <= {10{in_strip[4]}};
            select_8     <= {9{in_strip[3]}};
        end
    end

    // ------------------------------------------------------------------------
    // Output beat length and end
    // ------------------------------------------------------------------------
    // The first source beat is hold_a, or hold_b when the first input beat is
    // dropped. An output beat ends the packet when its first source ends it,
    // or when the second source ends it and holds no more than the shift.
    wire       first_eop    = packet_drop ? hold_b_eop   : hold_a_eop;
    wire [6:0] first_count  = packet_drop ? hold_b_count : hold_a_count;
    wire       first_err    = packet_drop ? hold_b_err   : hold_a_err;
    wire       second_eop   = packet_drop ? in_eop       : hold_b_eop;
    wire [6:0] second_count = packet_drop ? in_count     : hold_b_count;
    wire       second_err   = packet_drop ? in_err       : hold_b_err;

    wire [6:0] shift       = {1'b0, packet_shift};
    wire       first_empty = first_eop & (first_count <= shift);
    wire       second_fits = ~first_eop & second_eop & (second_count <= shift);

    wire emit = consume & ~packet_done & ~(packet_drop & hold_a_eop) & ~first_empty;

    reg [6:0] emit_count;
    reg       emit_eop;
    reg       emit_err;

    always @(*) begin
        if (first_eop) begin
            emit_count = first_count - shift;
            emit_eop   = 1'b1;
            emit_err   = first_err;
        end else if (second_fits) begin
            emit_count = 7'd64 + second_count - shift;
            emit_eop   = 1'b1;
            emit_err   = second_err;
        end else begin
            emit_count = 7'd64;
            emit_eop   = 1'b0;
            emit_err   = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            packet_first <= 1'b0;
            packet_done  <= 1'b0;
        end else if (new_packet) begin
            packet_first <= 1'b1;
            packet_done  <= 1'b0;
        end else if (adv & emit) begin
            packet_first <= 1'b0;
            packet_done  <= emit_eop;
        end
    end

    // ------------------------------------------------------------------------
    // Coarse shift : 64, 32, 16 and 8 bytes
    // ------------------------------------------------------------------------
    // The first step picks hold_a and hold_b, or hold_b and the input when
    // the first input beat is dropped. Each step keeps only the bytes that a
    // later step can still reach.
    wire [1023:0] pair_kept    = {hold_b_data, hold_a_data};
    wire [1023:0] pair_dropped = {in_data, hold_b_data};

    reg [1023:0] shift_64;
    reg [767:0]  shift_32;
    reg [639:0]  shift_16;
    reg [575:0]  coarse;
    integer      lane;

    always @(*) begin
        for (lane = 0; lane < 16; lane = lane + 1)
            shift_64[64*lane +: 64] = select_drop[lane] ? pair_dropped[64*lane +: 64] : pair_kept[64*lane +: 64];
        for (lane = 0; lane < 12; lane = lane + 1)
            shift_32[64*lane +: 64] = select_32[lane] ? shift_64[64*lane + 256 +: 64] : shift_64[64*lane +: 64];
        for (lane = 0; lane < 10; lane = lane + 1)
            shift_16[64*lane +: 64] = select_16[lane] ? shift_32[64*lane + 128 +: 64] : shift_32[64*lane +: 64];
        for (lane = 0; lane < 9; lane = lane + 1)
            coarse[64*lane +: 64] = select_8[lane] ? shift_16[64*lane + 64 +: 64] : shift_16[64*lane +: 64];
    end

    reg         stage_valid;
    reg [575:0] stage_data;
    reg [6:0]   stage_count;
    reg         stage_sop;
    reg         stage_eop;
    reg         stage_err;
    reg [DESC_W-1:0] stage_desc;

    always @(posedge clk) begin
        if (rst)
            stage_valid <= 1'b0;
        else if (adv)
            stage_valid <= emit;
    end

    always @(posedge clk) begin
        if (adv) begin
            stage_data  <= coarse;
            stage_count <= emit_count;
            stage_sop   <= packet_first;
            stage_eop   <= emit_eop;
            stage_err   <= emit_err;
            select_4    <= {9{packet_shift[2]}};
            select_2    <= {9{packet_shift[1]}};
            select_1    <= {8{packet_shift[0]}};
        end
        if (adv & emit & packet_first)
            stage_desc <= packet_desc;
    end

    // ------------------------------------------------------------------------
    // Fine shift : 4, 2 and 1 bytes
    // ------------------------------------------------------------------------
    reg [543:0] shift_4;
    reg [527:0] shift_2;
    reg [511:0] fine;
    reg [63:0]  fine_keep;
    integer     fine_lane;
    integer     byte_index;

    always @(*) begin
        for (fine_lane = 0; fine_lane < 9; fine_lane = fine_lane + 1) begin
            if (fine_lane < 8)
                shift_4[64*fine_lane +: 64] = select_4[fine_lane] ? stage_data[64*fine_lane + 32 +: 64] : stage_data[64*fine_lane +: 64];
            else
                shift_4[512 +: 32] = select_4[8] ? stage_data[544 +: 32] : stage_data[512 +: 32];
        end
        for (fine_lane = 0; fine_lane < 9; fine_lane = fine_lane + 1) begin
            if (fine_lane < 8)
                shift_2[64*fine_lane +: 64] = select_2[fine_lane] ? shift_4[64*fine_lane + 16 +: 64] : shift_4[64*fine_lane +: 64];
            else
                shift_2[512 +: 16] = select_2[8] ? shift_4[528 +: 16] : shift_4[512 +: 16];
        end
        for (fine_lane = 0; fine_lane < 8; fine_lane = fine_lane + 1)
            fine[64*fine_lane +: 64] = select_1[fine_lane] ? shift_2[64*fine_lane + 8 +: 64] : shift_2[64*fine_lane +: 64];
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1)
            fine_keep[byte_index] = (stage_count > byte_index);
    end

    // Flags are reset so that none is unknown next to a low valid
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_sop   <= 1'b0;
            out_eop   <= 1'b0;
            out_err   <= 1'b0;
        end else if (adv) begin
            out_valid <= stage_valid;
            out_sop   <= stage_sop;
            out_eop   <= stage_eop;
            out_err   <= stage_err;
        end
    end

    always @(posedge clk) begin
        if (adv) begin
            out_data <= fine;
            out_keep <= fine_keep;
        end
    end

    // Packet starts are at least two cycles apart here, so stage_desc is
    // still the one of the packet in the output register.
    assign out_desc = stage_desc;

    assign busy = hold_a_valid | hold_b_valid | stage_valid | out_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    reg in_last_sop;
    reg out_last_sop;

    always @(posedge clk) begin
        if (rst) begin
            in_last_sop  <= 1'b0;
            out_last_sop <= 1'b0;
        end else if (adv) begin
            in_last_sop  <= in_valid & in_sop;
            out_last_sop <= out_valid & out_sop;
        end
    end

    always @(posedge clk) begin
        if (~rst & adv) begin
            assert (~(in_valid & in_sop & in_last_sop))
                else $error("gfr_aligner: input packet starts less than 2 cycles apart");
            assert (~(out_valid & out_sop & out_last_sop))
                else $error("gfr_aligner: output packet starts less than 2 cycles apart");
            assert (~(~b_loads & in_valid))
                else $error("gfr_aligner: look-ahead buffer overflow");
        end
    end

endmodule
