module betony_realign_stream (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_mode,

    input  logic         update,
    input  logic         residue_write,
    input  logic [511:0] residue_next,
    input  logic         held_next,
    input  logic         pending_next,
    input  logic         flagged_next,
    input  logic         first_next,
    input  logic         held_no_end_next,
    input  logic [2:0]   errors_next,
    input  logic         protocol_next,
    input  logic         record_write,
    input  logic [15:0]  record_sector_next,
    input  logic [3:0]   record_kind_next,
    input  logic [10:0]  tag_next,

    output logic [511:0] residue,
    output logic         held,
    output logic         pending,
    output logic         flagged,
    output logic         first_pending,
    output logic         held_no_end,
    output logic [2:0]   errors,
    output logic         protocol,
    output logic [15:0]  record_sector,
    output logic [3:0]   record_kind,
    output logic [10:0]  tag
);

    logic residue_clk;
    logic state_clk;
    logic record_clk;

    // residue bytes, or the held beat while held is set. A stripped sector's held beat is the last
    // full beat of its input beat and leaves no residue behind, so one register serves as both.
    betony_clock_gate u_residue_gate (
        .clk      (clk),
        .enable   (residue_write),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(residue_clk)
    );

    // the command's tag is kept for a flush
    always_ff @(posedge residue_clk) begin
        residue <= residue_next;
        tag <= tag_next;
    end

    // output state and error summary
    betony_clock_gate u_state_gate (
        .clk      (clk),
        .enable   (update),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk) begin
        if (reset) begin
            held <= 1'b0;
            pending <= 1'b0;
            flagged <= 1'b0;
            first_pending <= 1'b0;
            held_no_end <= 1'b0;
            errors <= 3'd0;
            protocol <= 1'b0;
        end else begin
            held <= held_next;
            pending <= pending_next;
            flagged <= flagged_next;
            first_pending <= first_next;
            held_no_end <= held_no_end_next;
            errors <= errors_next;
            protocol <= protocol_next;
        end
    end

    // sector of the failing or waiting sector end
    betony_clock_gate u_record_gate (
        .clk      (clk),
        .enable   (record_write),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
        record_sector <= record_sector_next;
        record_kind <= record_kind_next;
    end

endmodule
