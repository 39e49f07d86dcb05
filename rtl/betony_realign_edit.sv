module betony_realign_edit (
    input  logic [511:0] data,
    input  logic [63:0]  low_bytes,
    input  logic [63:0]  high_bytes,
    input  logic         insert_valid,
    input  logic         insert_wide,
    input  logic [4:0]   removed,
    output logic [639:0] edited
);

    logic [511:0] low_part;
    logic [511:0] high_part;
    logic [639:0] moved_up;
    logic [639:0] moved_down;

    // bytes ahead of the edit stay, bytes behind it move
    for (genvar i = 0; i < 64; i++) begin : select
        assign low_part[8*i +: 8] = low_bytes[i] ? data[8*i +: 8] : 8'd0;
        assign high_part[8*i +: 8] = high_bytes[i] ? data[8*i +: 8] : 8'd0;
    end

    // the gap left by an insert is filled with the pi at stage 11
    assign moved_up = insert_wide ? {high_part, 128'd0} : {64'd0, high_part, 64'd0};
    assign moved_down = {128'd0, high_part >> {removed, 3'b000}};

    assign edited = {128'd0, low_part} | (insert_valid ? moved_up : moved_down);

endmodule
