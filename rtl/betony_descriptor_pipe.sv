module betony_descriptor_pipe #(
    parameter int DEPTH = 5,
    parameter int CONTROL_WIDTH = 8,
    parameter int DATA_WIDTH = 512,
    parameter int META_WIDTH = 512
) (
    input  logic                     clk,
    input  logic                     reset,
    input  logic                     test_mode,

    input  logic                     in_valid,
    input  logic [CONTROL_WIDTH-1:0] in_control,
    input  logic                     in_data_enable,
    input  logic [DATA_WIDTH-1:0]    in_data,
    input  logic                     in_meta_enable,
    input  logic [META_WIDTH-1:0]    in_meta,

    output logic                     out_valid,
    output logic [CONTROL_WIDTH-1:0] out_control,
    output logic                     out_data_enable,
    output logic [DATA_WIDTH-1:0]    out_data,
    output logic                     out_meta_enable,
    output logic [META_WIDTH-1:0]    out_meta
);

    logic                     valid [DEPTH+1];
    logic [CONTROL_WIDTH-1:0] control [DEPTH+1];
    logic                     data_enable [DEPTH+1];
    logic [DATA_WIDTH-1:0]    data [DEPTH+1];
    logic                     meta_enable [DEPTH+1];
    logic [META_WIDTH-1:0]    meta [DEPTH+1];

    assign valid[0] = in_valid;
    assign control[0] = in_control;
    assign data_enable[0] = in_data_enable;
    assign data[0] = in_data;
    assign meta_enable[0] = in_meta_enable;
    assign meta[0] = in_meta;

    for (genvar k = 0; k < DEPTH; k++) begin : stage
        logic                     valid_q;
        logic [CONTROL_WIDTH-1:0] control_q;
        logic                     data_enable_q;
        logic [DATA_WIDTH-1:0]    data_q;
        logic                     meta_enable_q;
        logic [META_WIDTH-1:0]    meta_q;
        logic                     control_clk;
        logic                     data_clk;
        logic                     meta_clk;

        // stage valid
        always_ff @(posedge clk) begin
            if (reset)
                valid_q <= 1'b0;
            else
                valid_q <= valid[k];
        end

        // descriptor fields, loaded for every beat
        betony_clock_gate u_control_gate (
            .clk      (clk),
            .enable   (valid[k]),
            .reset    (reset),
            .test_mode(test_mode),
            .gated_clk(control_clk)
        );

        always_ff @(posedge control_clk) begin
            control_q <= control[k];
            data_enable_q <= data_enable[k];
            meta_enable_q <= meta_enable[k];
        end

        // beat data, loaded for data beats only
        betony_clock_gate u_data_gate (
            .clk      (clk),
            .enable   (valid[k] & data_enable[k]),
            .reset    (reset),
            .test_mode(test_mode),
            .gated_clk(data_clk)
        );

        always_ff @(posedge data_clk) begin
            data_q <= data[k];
        end

        // separate metadata, loaded for a sector's last data beat only
        betony_clock_gate u_meta_gate (
            .clk      (clk),
            .enable   (valid[k] & meta_enable[k]),
            .reset    (reset),
            .test_mode(test_mode),
            .gated_clk(meta_clk)
        );

        always_ff @(posedge meta_clk) begin
            meta_q <= meta[k];
        end

        assign valid[k+1] = valid_q;
        assign control[k+1] = control_q;
        assign data_enable[k+1] = data_enable_q;
        assign data[k+1] = data_q;
        assign meta_enable[k+1] = meta_enable_q;
        assign meta[k+1] = meta_q;
    end

    assign out_valid = valid[DEPTH];
    assign out_control = control[DEPTH];
    assign out_data_enable = data_enable[DEPTH];
    assign out_data = data[DEPTH];
    assign out_meta_enable = meta_enable[DEPTH];
    assign out_meta = meta[DEPTH];

endmodule
