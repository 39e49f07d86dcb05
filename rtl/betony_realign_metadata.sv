module betony_realign_metadata (
    input  logic [511:0] bytes_in,
    input  logic [6:0]   in_bytes,
    input  logic [1:0]   operation,
    input  logic         guard64,
    input  logic [5:0]   offset,
    output logic [511:0] bytes_out,
    output logic [3:0]   word_count
);

    localparam logic [1:0] GENERATE = 2'd1;
    localparam logic [1:0] STRIP = 2'd3;

    logic         insert;
    logic         remove;
    logic [6:0]   pi_size;
    logic [6:0]   keep_below;
    logic [6:0]   move_from;
    logic [6:0]   out_bytes;
    logic [63:0]  low_bytes;
    logic [63:0]  high_bytes;
    logic [511:0] low_part;
    logic [511:0] high_part;
    logic [511:0] moved;

    assign insert = operation == GENERATE;
    assign remove = operation == STRIP;
    assign pi_size = guard64 ? 7'd16 : 7'd8;

    // generate opens a gap for the pi at the offset, strip closes the pi's bytes
    assign keep_below = (insert || remove) ? {1'b0, offset} : 7'd64;
    assign move_from = remove ? {1'b0, offset} + pi_size : keep_below;

    for (genvar i = 0; i < 64; i++) begin : select
        assign low_bytes[i] = (7'(i) < keep_below) && (7'(i) < in_bytes);
        assign high_bytes[i] = (7'(i) >= move_from) && (7'(i) < in_bytes);
        assign low_part[8*i +: 8] = low_bytes[i] ? bytes_in[8*i +: 8] : 8'd0;
        assign high_part[8*i +: 8] = high_bytes[i] ? bytes_in[8*i +: 8] : 8'd0;
    end

    always_comb begin
        moved = high_part;
        if (insert)
            moved = guard64 ? high_part << 128 : high_part << 64;
        if (remove)
            moved = guard64 ? high_part >> 128 : high_part >> 64;
    end

    assign bytes_out = low_part | moved;

    // words of eight bytes, the last one zero-filled
    always_comb begin
        out_bytes = in_bytes;
        if (insert)
            out_bytes = in_bytes + pi_size;
        if (remove)
            out_bytes = in_bytes - pi_size;
    end

    assign word_count = 4'((out_bytes + 7'd7) >> 3);

endmodule
