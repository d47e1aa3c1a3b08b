// Canceller multiplier lane

module rls_lane #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 s1_valid,
    input  logic signed [31:0]   s1_a,
    input  logic signed [23:0]   s1_b,
    input  logic [TAG_WIDTH-1:0] s1_tag,
    output logic                 s3_valid,
    output logic signed [55:0]   s3_product,
    output logic [TAG_WIDTH-1:0] s3_tag
);

    // Split the 24-bit operand
    logic signed [12:0] b_low;
    logic signed [11:0] b_high;

    assign b_low = {1'b0, s1_b[11:0]};
    assign b_high = s1_b[23:12];

    // Partial products
    logic signed [43:0] low_product;
    logic signed [43:0] high_product;

    assign low_product = 44'(s1_a) * 44'(b_low);
    assign high_product = 44'(s1_a) * 44'(b_high);

    logic s2_valid;
    logic signed [43:0] s2_low;
    logic signed [43:0] s2_high;
    logic [TAG_WIDTH-1:0] s2_tag;
    logic gclk_s2;

    clock_gate u_cg_s2 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(s1_valid),
        .scan_en(scan_en),
        .gclk(gclk_s2)
    );

    always_ff @(posedge gclk_s2) begin
        s2_low <= low_product;
        s2_high <= high_product;
        s2_tag <= s1_tag;
    end

    // Sum of the halves
    logic signed [55:0] product;
    logic gclk_s3;

    assign product = (56'(s2_high) <<< 12) + 56'(s2_low);

    clock_gate u_cg_s3 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(s2_valid),
        .scan_en(scan_en),
        .gclk(gclk_s3)
    );

    always_ff @(posedge gclk_s3) begin
        s3_product <= product;
        s3_tag <= s2_tag;
    end

    // Stage valid flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
        end
    end

endmodule
