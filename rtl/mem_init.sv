// Memory initialization sequencer

module mem_init (
    input  logic        clk,
    input  logic        rst_n,
    output logic        init_busy,
    output logic        init_done,
    output logic [9:0]  init_addr,
    output logic [63:0] init_p0_wdata,
    output logic [63:0] init_p1_wdata
);

    localparam logic [31:0] P_DELTA = 32'h0800_0000;

    // Step through every address, one write an edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_busy <= 1'b1;
            init_addr <= '0;
        end else if (init_busy) begin
            init_addr <= init_addr + 10'd1;
            if (&init_addr) begin
                init_busy <= 1'b0;
            end
        end
    end

    // Report the end one edge after the last write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_done <= 1'b0;
        end else if (!init_busy) begin
            init_done <= 1'b1;
        end
    end

    // Place the P diagonal (entries 0, 6, 11, 15, 18, 20)
    logic [2:0] p_word;

    assign p_word = init_addr[2:0];

    always_comb begin
        init_p0_wdata = '0;
        init_p1_wdata = '0;
        case (p_word)
            3'd0: init_p0_wdata[31:0] = P_DELTA;
            3'd1: init_p1_wdata[31:0] = P_DELTA;
            3'd2: init_p1_wdata[63:32] = P_DELTA;
            3'd3: init_p1_wdata[63:32] = P_DELTA;
            3'd4: init_p1_wdata[31:0] = P_DELTA;
            3'd5: init_p0_wdata[31:0] = P_DELTA;
            default: ;
        endcase
    end

endmodule
