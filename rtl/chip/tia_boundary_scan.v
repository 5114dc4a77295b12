// Boundary-scan register

module tia_boundary_scan (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        capture,
    input  wire        shift,
    input  wire        update,
    input  wire        tdi,
    input  wire [42:0] pins,
    output wire        tdo,
    output reg  [9:0]  output_cells_q
);

    reg [42:0] shift_q;

    // Shift towards cell 0, next to tdo
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            shift_q <= 43'd0;
        end else if (capture) begin
            shift_q <= pins;
        end else if (shift) begin
            shift_q <= {tdi, shift_q[42:1]};
        end
    end

    assign tdo = shift_q[0];

    // Update the output pad cells 28 to 37 on the falling edge of tck
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            output_cells_q <= 10'd0;
        end else if (update) begin
            output_cells_q <= shift_q[37:28];
        end
    end

endmodule
