module betony_realign_merge #(
    parameter int STREAMS = 8
) (
    input  logic [STREAMS*512-1:0] residues,
    input  logic [STREAMS-1:0]     select,
    input  logic [62:0]            keep,
    input  logic [1023:0]          window,
    input  logic [127:0]           pi,
    input  logic [3:0]             rotate_low,
    input  logic [3:0]             rotate_high,
    input  logic [127:0]           pi_bytes,
    input  logic [511:0]           metadata,
    input  logic [63:0]            metadata_pi_bytes,
    input  logic                   release_held,
    input  logic                   residue_from_first,
    output logic [511:0]           first_beat,
    output logic [511:0]           second_beat,
    output logic [511:0]           residue_next,
    output logic [511:0]           metadata_words
);

    logic [511:0] stored;
    logic [127:0] pi_turned;
    logic [127:0] pi_rotated;
    logic [1023:0] pi_window;
    logic [511:0] metadata_pi;
    logic [511:0] kept;
    logic [511:0] merged_first;
    logic [511:0] merged_second;

    // stream residue, one-hot select
    always_comb begin
        stored = '0;
        for (int s = 0; s < STREAMS; s++) begin
            stored = stored | (residues[512*s +: 512] & {512{select[s]}});
        end
    end

    // pi byte j lands on every window byte whose index is j plus the rotation, modulo 16;
    // the rotation is two radix-4 steps with one-hot selects
    for (genvar k = 0; k < 16; k++) begin : rotate
        assign pi_turned[8*k +: 8] = (pi[8*(k % 16) +: 8] & {8{rotate_low[0]}})
                                   | (pi[8*((k + 15) % 16) +: 8] & {8{rotate_low[1]}})
                                   | (pi[8*((k + 14) % 16) +: 8] & {8{rotate_low[2]}})
                                   | (pi[8*((k + 13) % 16) +: 8] & {8{rotate_low[3]}});
        assign pi_rotated[8*k +: 8] = (pi_turned[8*(k % 16) +: 8] & {8{rotate_high[0]}})
                                    | (pi_turned[8*((k + 12) % 16) +: 8] & {8{rotate_high[1]}})
                                    | (pi_turned[8*((k + 8) % 16) +: 8] & {8{rotate_high[2]}})
                                    | (pi_turned[8*((k + 4) % 16) +: 8] & {8{rotate_high[3]}});
    end

    for (genvar j = 0; j < 128; j++) begin : place
        assign pi_window[8*j +: 8] = pi_bytes[j] ? pi_rotated[8*(j % 16) +: 8] : 8'd0;
    end

    for (genvar j = 0; j < 64; j++) begin : place_metadata
        assign metadata_pi[8*j +: 8] = metadata_pi_bytes[j] ? pi_rotated[8*(j % 16) +: 8] : 8'd0;
    end

    for (genvar j = 0; j < 63; j++) begin : keep_residue
        assign kept[8*j +: 8] = keep[j] ? stored[8*j +: 8] : 8'd0;
    end
    assign kept[511:504] = 8'd0;

    assign merged_first = kept | window[511:0] | pi_window[511:0];
    assign merged_second = window[1023:512] | pi_window[1023:512];

    // a held beat leaves ahead of the beat that releases it
    assign first_beat = release_held ? stored : merged_first;
    assign second_beat = release_held ? merged_first : merged_second;
    assign residue_next = residue_from_first ? merged_first : merged_second;

    assign metadata_words = metadata | metadata_pi;

endmodule
