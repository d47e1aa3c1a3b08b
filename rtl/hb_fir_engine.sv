// Half-band and FIR engine

module hb_fir_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pass_active,
    input  logic [7:0]  pass_cycle,
    input  logic [10:0] pass_f,
    input  logic        y0_valid,
    input  logic [6:0]  y0_chan,
    input  logic [13:0] y0,
    output logic        dl0_enable,
    output logic        dl0_write,
    output logic [9:0]  dl0_addr,
    output logic [63:0] dl0_wdata,
    output logic [63:0] dl0_wmask,
    input  logic [63:0] dl0_rdata,
    output logic        dl1_enable,
    output logic        dl1_write,
    output logic [9:0]  dl1_addr,
    output logic [63:0] dl1_wdata,
    output logic [63:0] dl1_wmask,
    input  logic [63:0] dl1_rdata,
    output logic        dl2_enable,
    output logic        dl2_write,
    output logic [9:0]  dl2_addr,
    output logic [63:0] dl2_wdata,
    output logic [63:0] dl2_wmask,
    input  logic [63:0] dl2_rdata,
    output logic        d_valid,
    output logic [6:0]  d_chan,
    output logic [23:0] d
);

    localparam logic [1:0] KIND_HB1 = 2'd0;
    localparam logic [1:0] KIND_HB2 = 2'd1;
    localparam logic [1:0] KIND_FIR = 2'd2;

    // Offsets in units of 32 channels
    localparam logic [1:0] OFFSET_0  = 2'd0;
    localparam logic [1:0] OFFSET_32 = 2'd1;
    localparam logic [1:0] OFFSET_64 = 2'd2;
    localparam logic [1:0] OFFSET_96 = 2'd3;

    // Tap tables
    function automatic logic [3:0] tap_delay(input logic [1:0] kind, input logic [4:0] tap);
        logic [3:0] delay;
        if (kind == KIND_HB1) begin
            case (tap)
                5'd0:    delay = 4'd0;
                5'd1:    delay = 4'd2;
                5'd2:    delay = 4'd3;
                5'd3:    delay = 4'd4;
                default: delay = 4'd6;
            endcase
        end else begin
            case (tap)
                5'd0:    delay = 4'd0;
                5'd1:    delay = 4'd2;
                5'd2:    delay = 4'd4;
                5'd3:    delay = 4'd6;
                5'd4:    delay = 4'd7;
                5'd5:    delay = 4'd8;
                5'd6:    delay = 4'd10;
                5'd7:    delay = 4'd12;
                default: delay = 4'd14;
            endcase
        end
        return delay;
    endfunction

    // HB1 taps carry the factor 4 of its sum. The largest tap, 46,684, takes 17 bits with its sign.
    function automatic logic signed [16:0] tap_coefficient(input logic [1:0] kind, input logic [4:0] tap);
        logic signed [16:0] coefficient;
        coefficient = 17'sd0;
        if (kind == KIND_HB1) begin
            case (tap)
                5'd0:    coefficient = -17'sd4;
                5'd1:    coefficient = 17'sd36;
                5'd2:    coefficient = 17'sd64;
                5'd3:    coefficient = 17'sd36;
                default: coefficient = -17'sd4;
            endcase
        end else if (kind == KIND_HB2) begin
            case (tap)
                5'd0:    coefficient = -17'sd222;
                5'd1:    coefficient = 17'sd1292;
                5'd2:    coefficient = -17'sd4674;
                5'd3:    coefficient = 17'sd19988;
                5'd4:    coefficient = 17'sd32768;
                5'd5:    coefficient = 17'sd19988;
                5'd6:    coefficient = -17'sd4674;
                5'd7:    coefficient = 17'sd1292;
                default: coefficient = -17'sd222;
            endcase
        end else begin
            case (tap)
                5'd0, 5'd27:  coefficient = 17'sd172;
                5'd1, 5'd26:  coefficient = 17'sd542;
                5'd2, 5'd25:  coefficient = 17'sd578;
                5'd3, 5'd24:  coefficient = -17'sd369;
                5'd4, 5'd23:  coefficient = -17'sd1674;
                5'd5, 5'd22:  coefficient = -17'sd1255;
                5'd6, 5'd21:  coefficient = 17'sd1739;
                5'd7, 5'd20:  coefficient = 17'sd4164;
                5'd8, 5'd19:  coefficient = 17'sd1257;
                5'd9, 5'd18:  coefficient = -17'sd6242;
                5'd10, 5'd17: coefficient = -17'sd9039;
                5'd11, 5'd16: coefficient = 17'sd2684;
                5'd12, 5'd15: coefficient = 17'sd26659;
                default:      coefficient = 17'sd46684;
            endcase
        end
        return coefficient;
    endfunction

    // A half-band job takes its taps in order of falling slot, so the taps
    // held in one word come in adjacent steps. Taps with a delay up to the
    // newest position lie at or below its slot, and the job starts with the
    // next one, whose slot has wrapped to the top of the line. FIR jobs start
    // at tap 0, because the oldest tap of a FIR line lies three slots above
    // the newest and so never shares its word.
    function automatic logic [4:0] first_tap(input logic [1:0] kind, input logic [3:0] position);
        logic [4:0] tap;
        tap = 5'd0;
        if (kind == KIND_HB1) begin
            case (position[2:0])
                3'd0, 3'd1: tap = 5'd1;
                3'd2:       tap = 5'd2;
                3'd3:       tap = 5'd3;
                3'd4, 3'd5: tap = 5'd4;
                default:    tap = 5'd0;
            endcase
        end else if (kind == KIND_HB2) begin
            case (position)
                4'd0, 4'd1:   tap = 5'd1;
                4'd2, 4'd3:   tap = 5'd2;
                4'd4, 4'd5:   tap = 5'd3;
                4'd6:         tap = 5'd4;
                4'd7:         tap = 5'd5;
                4'd8, 4'd9:   tap = 5'd6;
                4'd10, 4'd11: tap = 5'd7;
                4'd12, 4'd13: tap = 5'd8;
                default:      tap = 5'd0;
            endcase
        end
        return tap;
    endfunction

    function automatic logic [4:0] last_step(input logic [1:0] kind);
        logic [4:0] step;
        case (kind)
            KIND_HB1: step = 5'd4;
            KIND_HB2: step = 5'd8;
            default:  step = 5'd27;
        endcase
        return step;
    endfunction

    // Slot q of a channel lies in word q / 3, field q mod 3
    function automatic logic [4:0] slot_place(input logic [4:0] slot);
        logic [4:0] place;
        case (slot)
            5'd0:    place = {3'd0, 2'd0};
            5'd1:    place = {3'd0, 2'd1};
            5'd2:    place = {3'd0, 2'd2};
            5'd3:    place = {3'd1, 2'd0};
            5'd4:    place = {3'd1, 2'd1};
            5'd5:    place = {3'd1, 2'd2};
            5'd6:    place = {3'd2, 2'd0};
            5'd7:    place = {3'd2, 2'd1};
            5'd8:    place = {3'd2, 2'd2};
            5'd9:    place = {3'd3, 2'd0};
            5'd10:   place = {3'd3, 2'd1};
            5'd11:   place = {3'd3, 2'd2};
            5'd12:   place = {3'd4, 2'd0};
            5'd13:   place = {3'd4, 2'd1};
            5'd14:   place = {3'd4, 2'd2};
            5'd15:   place = {3'd5, 2'd0};
            5'd16:   place = {3'd5, 2'd1};
            5'd17:   place = {3'd5, 2'd2};
            5'd18:   place = {3'd6, 2'd0};
            5'd19:   place = {3'd6, 2'd1};
            5'd20:   place = {3'd6, 2'd2};
            5'd21:   place = {3'd7, 2'd0};
            5'd22:   place = {3'd7, 2'd1};
            default: place = {3'd7, 2'd2};
        endcase
        return place;
    endfunction

    function automatic logic [63:0] field_mask(input logic [1:0] field);
        logic [63:0] mask;
        mask = 64'd0;
        case (field)
            2'd0:    mask[20:0] = {21{1'b1}};
            2'd1:    mask[41:21] = {21{1'b1}};
            default: mask[62:42] = {21{1'b1}};
        endcase
        return mask;
    endfunction

    // Write positions of this pass
    logic [2:0]  hb1_position;
    logic [3:0]  hb2_position;
    logic [3:0]  fir_position;
    logic [3:0]  odd_position;
    logic [4:0]  hb1_write_place;
    logic [4:0]  hb2_write_place;
    logic [4:0]  fir_write_place;

    assign hb1_position = pass_f[6:4];
    assign hb2_position = pass_f[8:5];
    assign fir_position = pass_f[10:7];
    assign odd_position = fir_position - {3'd0, ~pass_f[6]};

    assign hb1_write_place = slot_place({2'd0, hb1_position});
    assign hb2_write_place = slot_place(5'd8 + {1'b0, hb2_position});
    assign fir_write_place = slot_place({1'b0, fir_position});

    // Stop the engine's clock after the FIR output
    //
    // Every job of a pass ends with d loaded at edge S + 128 and d_valid
    // falling at S + 129, so every register is idle from pass cycle 129
    // until the next pass starts.
    localparam logic [7:0] CLOCK_END = 8'd136;

    logic unit_enable;
    logic gclk_unit;

    assign unit_enable = pass_active & (pass_cycle < CLOCK_END);

    clock_gate u_cg_unit (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (unit_enable),
        .scan_en (scan_en),
        .gclk    (gclk_unit)
    );

    // Sequencer
    //
    // Pass-cycle windows of the tap steps, counted in the cycle in which a
    // step's request would reach the memory. A word is read only in the step
    // of the first tap it holds, and the capture register keeps it for the
    // following taps of the same word. Every tap comes from its line, the
    // newest one included, so each line is written before the first read that
    // needs it. No write falls inside a window, so a word held across steps
    // is never stale. A tap stepped in cycle r reaches the accumulator in
    // cycle r + 5, and a sum whose last tap is stepped in cycle r is written
    // back in cycle r + 6.
    //
    //   1..16    CIC comb channels, y0 of offset 16j in cycle 5 + 2j
    //   6..20    DL0  y0 writes to the HB1 line, even cycles
    //   21..25   DL0  HB1 taps, offset 0, 3 reads
    //   31       DL0  y1 write, offset 0
    //   32..40   DL0  HB2 taps, offset 0, 5 or 6 reads
    //   41..45   DL0  HB1 taps, offset 64, 3 reads
    //   46       DL1  y2 write, offset 0
    //   51       DL0  y1 write, offset 64
    //   52..60   DL0  HB2 taps, offset 64, 5 or 6 reads
    //   61..65   DL0  HB1 taps, offset 32, 3 reads
    //   66       DL2  y2 write, offset 64
    //   71       DL0  y1 write, offset 32
    //   72..76   DL0  HB1 taps, offset 96, 3 reads
    //   82       DL0  y1 write, offset 96
    //   95..122  DL1 and DL2  FIR taps, even from DL1, odd from DL2,
    //            5 or 6 reads each
    //   127      FIR sum complete, d loaded at edge S + 128
    //
    // DL0 thus takes 12 writes and 22 or 24 reads a pass, as both HB2 jobs
    // of a pass need 5 or 6 words, by the HB2 position.
    // A job starts three cycles before its first request, which passes a
    // step stage and an address stage on its way to the memory.
    logic       start_match;
    logic       job_start;
    logic [1:0] start_kind;
    logic [1:0] start_offset;

    always_comb begin
        start_match  = 1'b1;
        start_kind   = KIND_HB1;
        start_offset = OFFSET_0;
        case (pass_cycle)
            8'd18: begin
                start_kind   = KIND_HB1;
                start_offset = OFFSET_0;
            end
            8'd29: begin
                start_kind   = KIND_HB2;
                start_offset = OFFSET_0;
            end
            8'd38: begin
                start_kind   = KIND_HB1;
                start_offset = OFFSET_64;
            end
            8'd49: begin
                start_kind   = KIND_HB2;
                start_offset = OFFSET_64;
            end
            8'd58: begin
                start_kind   = KIND_HB1;
                start_offset = OFFSET_32;
            end
            8'd69: begin
                start_kind   = KIND_HB1;
                start_offset = OFFSET_96;
            end
            8'd92: begin
                start_kind   = KIND_FIR;
                start_offset = OFFSET_0;
            end
            default: begin
                start_match = 1'b0;
            end
        endcase
    end

    assign job_start = pass_active & start_match;

    // Newest position of the job's line
    logic [3:0] start_position;

    assign start_position = (start_kind == KIND_HB1) ? {1'b0, hb1_position} : hb2_position;

    // Count steps for the sum, taps for the tables
    logic       job_active;
    logic [1:0] job_kind;
    logic [1:0] job_offset;
    logic [4:0] job_step;
    logic [4:0] job_tap;
    logic       job_first;
    logic       job_ending;

    assign job_first  = job_step == 5'd0;
    assign job_ending = job_active & (job_step == last_step(job_kind));

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            job_active <= 1'b0;
            job_kind   <= KIND_HB1;
            job_offset <= OFFSET_0;
            job_step   <= 5'd0;
            job_tap    <= 5'd0;
        end else if (job_start) begin
            job_active <= 1'b1;
            job_kind   <= start_kind;
            job_offset <= start_offset;
            job_step   <= 5'd0;
            job_tap    <= first_tap(start_kind, start_position);
        end else if (job_active) begin
            job_active <= ~job_ending;
            job_step   <= job_step + 5'd1;
            if (job_tap == last_step(job_kind)) begin
                job_tap <= 5'd0;
            end else begin
                job_tap <= job_tap + 5'd1;
            end
        end
    end

    // Tap address
    logic [3:0] job_delay;
    logic [2:0] hb1_slot;
    logic [3:0] hb2_slot;
    logic [3:0] fir_newest;
    logic [3:0] fir_slot;
    logic [4:0] job_slot;
    logic [4:0] job_place;

    assign job_delay = tap_delay(job_kind, job_tap);

    assign hb1_slot   = hb1_position - job_delay[2:0];
    assign hb2_slot   = hb2_position - job_delay;
    assign fir_newest = job_tap[0] ? odd_position : fir_position;
    assign fir_slot   = fir_newest - job_tap[4:1];

    always_comb begin
        case (job_kind)
            KIND_HB1: job_slot = {2'd0, hb1_slot};
            KIND_HB2: job_slot = 5'd8 + {1'b0, hb2_slot};
            default:  job_slot = {1'b0, fir_slot};
        endcase
    end

    assign job_place = slot_place(job_slot);

    // Address stage
    //
    // The tap's place is registered before the word compare below, so the
    // table lookups and the compare do not share a cycle.
    logic       address_valid;
    logic [1:0] address_kind;
    logic [1:0] address_offset;
    logic [4:0] address_tap;
    logic       address_first;
    logic       address_last;
    logic       address_line_first;
    logic [2:0] address_word;
    logic [1:0] address_field;
    logic [6:0] address_chan;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
        end else begin
            address_valid <= job_active;
        end
    end

    always_ff @(posedge gclk_unit) begin
        address_kind       <= job_kind;
        address_offset     <= job_offset;
        address_tap        <= job_tap;
        address_first      <= job_first;
        address_last       <= job_ending;
        address_line_first <= (job_kind == KIND_FIR) ? (job_step[4:1] == 4'd0) : job_first;
        address_word       <= job_place[4:2];
        address_field      <= job_place[1:0];
    end

    assign address_chan = {pass_f[6:5] + address_offset, pass_f[4:0]};

    // Word fetches
    //
    // A line's first tap in a job always reads. Each later one reads only
    // when its word differs from the line's request address, which still
    // holds the last word read because no write falls inside a job.
    logic reads_dl0;
    logic reads_dl1;
    logic reads_dl2;
    logic dl0_fetch;
    logic dl1_fetch;
    logic dl2_fetch;
    logic address_fetch;

    assign reads_dl0 = address_valid & (address_kind != KIND_FIR);
    assign reads_dl1 = address_valid & (address_kind == KIND_FIR) & ~address_tap[0];
    assign reads_dl2 = address_valid & (address_kind == KIND_FIR) & address_tap[0];

    assign dl0_fetch     = reads_dl0 & (address_line_first | (address_word != dl0_addr[2:0]));
    assign dl1_fetch     = reads_dl1 & (address_line_first | (address_word != dl1_addr[2:0]));
    assign dl2_fetch     = reads_dl2 & (address_line_first | (address_word != dl2_addr[2:0]));
    assign address_fetch = dl0_fetch | dl1_fetch | dl2_fetch;

    // Sum results
    logic        sum_done;
    logic [1:0]  sum_kind;
    logic [1:0]  sum_offset;
    logic [6:0]  sum_chan;
    logic [20:0] sum_sample;
    logic [23:0] sum_output;
    logic        hb1_done;
    logic        hb2_done;
    logic        fir_done;

    // DL0 requests
    logic       dl0_next_enable;
    logic       dl0_next_write;
    logic [9:0] dl0_next_addr;
    logic [1:0] dl0_next_field;

    always_comb begin
        dl0_next_enable = dl0_fetch;
        dl0_next_write  = 1'b0;
        dl0_next_addr   = {address_chan, address_word};
        dl0_next_field  = address_field;
        if (y0_valid) begin
            dl0_next_enable = 1'b1;
            dl0_next_write  = 1'b1;
            dl0_next_addr   = {y0_chan, hb1_write_place[4:2]};
            dl0_next_field  = hb1_write_place[1:0];
        end else if (hb1_done) begin
            dl0_next_enable = 1'b1;
            dl0_next_write  = 1'b1;
            dl0_next_addr   = {sum_chan, hb2_write_place[4:2]};
            dl0_next_field  = hb2_write_place[1:0];
        end
    end

    logic        gclk_dl0_request;
    logic        gclk_dl0_sample;
    logic [1:0]  dl0_field;
    logic [20:0] dl0_sample;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            dl0_enable <= 1'b0;
            dl0_write  <= 1'b0;
        end else begin
            dl0_enable <= dl0_next_enable;
            dl0_write  <= dl0_next_write;
        end
    end

    clock_gate u_cg_dl0_request (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (dl0_next_enable),
        .scan_en (scan_en),
        .gclk    (gclk_dl0_request)
    );

    always_ff @(posedge gclk_dl0_request or negedge rst_n) begin
        if (!rst_n) begin
            dl0_addr  <= 10'd0;
            dl0_field <= 2'd0;
        end else begin
            dl0_addr  <= dl0_next_addr;
            dl0_field <= dl0_next_field;
        end
    end

    // DL0 write data
    clock_gate u_cg_dl0_sample (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (dl0_next_write),
        .scan_en (scan_en),
        .gclk    (gclk_dl0_sample)
    );

    always_ff @(posedge gclk_dl0_sample) begin
        if (y0_valid) begin
            dl0_sample <= {{7{y0[13]}}, y0};
        end else begin
            dl0_sample <= sum_sample;
        end
    end

    assign dl0_wdata = {1'b0, dl0_sample, dl0_sample, dl0_sample};
    assign dl0_wmask = field_mask(dl0_field);

    // DL1 and DL2 requests
    logic       dl1_next_enable;
    logic       dl1_next_write;
    logic [9:0] dl1_next_addr;
    logic [1:0] dl1_next_field;
    logic       dl2_next_enable;
    logic       dl2_next_write;
    logic [9:0] dl2_next_addr;
    logic [1:0] dl2_next_field;
    logic       y2_even_done;
    logic       y2_odd_done;

    assign y2_even_done = hb2_done & (sum_offset == OFFSET_0);
    assign y2_odd_done  = hb2_done & (sum_offset == OFFSET_64);

    assign dl1_next_enable = dl1_fetch | y2_even_done;
    assign dl1_next_write  = y2_even_done;
    assign dl1_next_addr   = y2_even_done ? {sum_chan, fir_write_place[4:2]} : {address_chan, address_word};
    assign dl1_next_field  = y2_even_done ? fir_write_place[1:0] : address_field;

    assign dl2_next_enable = dl2_fetch | y2_odd_done;
    assign dl2_next_write  = y2_odd_done;
    assign dl2_next_addr   = y2_odd_done ? {sum_chan, fir_write_place[4:2]} : {address_chan, address_word};
    assign dl2_next_field  = y2_odd_done ? fir_write_place[1:0] : address_field;

    logic        gclk_dl1_request;
    logic        gclk_dl2_request;
    logic        gclk_y2;
    logic [1:0]  dl1_field;
    logic [1:0]  dl2_field;
    logic [20:0] y2_sample;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            dl1_enable <= 1'b0;
            dl1_write  <= 1'b0;
            dl2_enable <= 1'b0;
            dl2_write  <= 1'b0;
        end else begin
            dl1_enable <= dl1_next_enable;
            dl1_write  <= dl1_next_write;
            dl2_enable <= dl2_next_enable;
            dl2_write  <= dl2_next_write;
        end
    end

    clock_gate u_cg_dl1_request (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (dl1_next_enable),
        .scan_en (scan_en),
        .gclk    (gclk_dl1_request)
    );

    always_ff @(posedge gclk_dl1_request or negedge rst_n) begin
        if (!rst_n) begin
            dl1_addr  <= 10'd0;
            dl1_field <= 2'd0;
        end else begin
            dl1_addr  <= dl1_next_addr;
            dl1_field <= dl1_next_field;
        end
    end

    clock_gate u_cg_dl2_request (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (dl2_next_enable),
        .scan_en (scan_en),
        .gclk    (gclk_dl2_request)
    );

    always_ff @(posedge gclk_dl2_request or negedge rst_n) begin
        if (!rst_n) begin
            dl2_addr  <= 10'd0;
            dl2_field <= 2'd0;
        end else begin
            dl2_addr  <= dl2_next_addr;
            dl2_field <= dl2_next_field;
        end
    end

    clock_gate u_cg_y2 (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (hb2_done),
        .scan_en (scan_en),
        .gclk    (gclk_y2)
    );

    always_ff @(posedge gclk_y2) begin
        y2_sample <= sum_sample;
    end

    assign dl1_wdata = {1'b0, y2_sample, y2_sample, y2_sample};
    assign dl1_wmask = field_mask(dl1_field);
    assign dl2_wdata = {1'b0, y2_sample, y2_sample, y2_sample};
    assign dl2_wmask = field_mask(dl2_field);

    // Tap pipeline: request, read data, capture
    logic       request_valid;
    logic       request_fetch;
    logic [1:0] request_kind;
    logic [1:0] request_offset;
    logic [4:0] request_tap;
    logic       request_first;
    logic       request_last;
    logic [1:0] request_field;
    logic       data_valid;
    logic       data_fetch;
    logic [1:0] data_kind;
    logic [1:0] data_offset;
    logic [4:0] data_tap;
    logic       data_first;
    logic       data_last;
    logic [1:0] data_field;
    logic       capture_valid;
    logic [1:0] capture_kind;
    logic [1:0] capture_offset;
    logic [4:0] capture_tap;
    logic       capture_first;
    logic       capture_last;
    logic [1:0] capture_field;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_fetch <= 1'b0;
            data_valid    <= 1'b0;
            data_fetch    <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            request_valid <= address_valid;
            request_fetch <= address_fetch;
            data_valid    <= request_valid;
            data_fetch    <= request_fetch;
            capture_valid <= data_valid;
        end
    end

    always_ff @(posedge gclk_unit) begin
        request_kind   <= address_kind;
        request_offset <= address_offset;
        request_tap    <= address_tap;
        request_first  <= address_first;
        request_last   <= address_last;
        request_field  <= address_field;
        data_kind      <= request_kind;
        data_offset    <= request_offset;
        data_tap       <= request_tap;
        data_first     <= request_first;
        data_last      <= request_last;
        data_field     <= request_field;
        capture_kind   <= data_kind;
        capture_offset <= data_offset;
        capture_tap    <= data_tap;
        capture_first  <= data_first;
        capture_last   <= data_last;
        capture_field  <= data_field;
    end

    logic        data_from_dl0;
    logic        data_from_dl1;
    logic        data_from_dl2;
    logic        gclk_dl0_capture;
    logic        gclk_dl1_capture;
    logic        gclk_dl2_capture;
    logic [62:0] dl0_capture;
    logic [62:0] dl1_capture;
    logic [62:0] dl2_capture;

    assign data_from_dl0 = data_fetch & (data_kind != KIND_FIR);
    assign data_from_dl1 = data_fetch & (data_kind == KIND_FIR) & ~data_tap[0];
    assign data_from_dl2 = data_fetch & (data_kind == KIND_FIR) & data_tap[0];

    clock_gate u_cg_dl0_capture (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (data_from_dl0),
        .scan_en (scan_en),
        .gclk    (gclk_dl0_capture)
    );

    clock_gate u_cg_dl1_capture (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (data_from_dl1),
        .scan_en (scan_en),
        .gclk    (gclk_dl1_capture)
    );

    clock_gate u_cg_dl2_capture (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (data_from_dl2),
        .scan_en (scan_en),
        .gclk    (gclk_dl2_capture)
    );

    always_ff @(posedge gclk_dl0_capture) begin
        dl0_capture <= dl0_rdata[62:0];
    end

    always_ff @(posedge gclk_dl1_capture) begin
        dl1_capture <= dl1_rdata[62:0];
    end

    always_ff @(posedge gclk_dl2_capture) begin
        dl2_capture <= dl2_rdata[62:0];
    end

    // Operand select
    logic [62:0]        capture_word;
    logic signed [20:0] capture_sample;

    always_comb begin
        if (capture_kind != KIND_FIR) begin
            capture_word = dl0_capture;
        end else if (capture_tap[0]) begin
            capture_word = dl2_capture;
        end else begin
            capture_word = dl1_capture;
        end
    end

    always_comb begin
        case (capture_field)
            2'd0:    capture_sample = capture_word[20:0];
            2'd1:    capture_sample = capture_word[41:21];
            default: capture_sample = capture_word[62:42];
        endcase
    end

    // Operands
    logic                gclk_operand;
    logic                operand_valid;
    logic [1:0]          operand_kind;
    logic [1:0]          operand_offset;
    logic                operand_first;
    logic                operand_last;
    logic signed [20:0]  operand_sample;
    logic signed [16:0]  operand_coefficient;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= capture_valid;
        end
    end

    always_ff @(posedge gclk_unit) begin
        operand_kind   <= capture_kind;
        operand_offset <= capture_offset;
        operand_first  <= capture_first;
        operand_last   <= capture_last;
    end

    clock_gate u_cg_operand (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (capture_valid),
        .scan_en (scan_en),
        .gclk    (gclk_operand)
    );

    always_ff @(posedge gclk_operand) begin
        operand_sample      <= capture_sample;
        operand_coefficient <= tap_coefficient(capture_kind, capture_tap);
    end

    // Multiply
    logic               gclk_product;
    logic               product_valid;
    logic [1:0]         product_kind;
    logic [1:0]         product_offset;
    logic               product_first;
    logic               product_last;
    logic signed [36:0] product;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid;
        end
    end

    always_ff @(posedge gclk_unit) begin
        product_kind   <= operand_kind;
        product_offset <= operand_offset;
        product_first  <= operand_first;
        product_last   <= operand_last;
    end

    clock_gate u_cg_product (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (operand_valid),
        .scan_en (scan_en),
        .gclk    (gclk_product)
    );

    // A product stays below 46,684 x 2^20 < 2^36 in size, and a FIR sum of 28 below 2^38
    always_ff @(posedge gclk_product) begin
        product <= operand_sample * operand_coefficient;
    end

    // Accumulate
    logic               gclk_accumulator;
    logic               sum_valid;
    logic               sum_last;
    logic signed [38:0] product_wide;
    logic signed [38:0] accumulator;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= product_valid;
        end
    end

    always_ff @(posedge gclk_unit) begin
        sum_kind   <= product_kind;
        sum_offset <= product_offset;
        sum_last   <= product_last;
    end

    assign product_wide = 39'(product);

    clock_gate u_cg_accumulator (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (product_valid),
        .scan_en (scan_en),
        .gclk    (gclk_accumulator)
    );

    always_ff @(posedge gclk_accumulator) begin
        if (product_first) begin
            accumulator <= product_wide;
        end else begin
            accumulator <= accumulator + product_wide;
        end
    end

    // Round and saturate
    //
    // HB1 is exact, HB2 drops 16 bits and the FIR 14, both rounding to
    // nearest with ties away from zero.
    logic [39:0]        round_bias;
    logic signed [39:0] rounded;
    logic signed [39:0] shifted;
    logic               over21;
    logic               over24;

    always_comb begin
        case (sum_kind)
            KIND_HB2: round_bias = 40'd32767 + {39'd0, ~accumulator[38]};
            KIND_FIR: round_bias = 40'd8191 + {39'd0, ~accumulator[38]};
            default:  round_bias = 40'd0;
        endcase
    end

    assign rounded = accumulator + $signed(round_bias);

    always_comb begin
        case (sum_kind)
            KIND_HB2: shifted = rounded >>> 16;
            KIND_FIR: shifted = rounded >>> 14;
            default:  shifted = rounded;
        endcase
    end

    assign over21 = (shifted[39:20] != {20{1'b0}}) & (shifted[39:20] != {20{1'b1}});
    assign over24 = (shifted[39:23] != {17{1'b0}}) & (shifted[39:23] != {17{1'b1}});

    always_comb begin
        if (!over21) begin
            sum_sample = shifted[20:0];
        end else if (shifted[39]) begin
            sum_sample = 21'h100000;
        end else begin
            sum_sample = 21'h0fffff;
        end
    end

    always_comb begin
        if (!over24) begin
            sum_output = shifted[23:0];
        end else if (shifted[39]) begin
            sum_output = 24'h800000;
        end else begin
            sum_output = 24'h7fffff;
        end
    end

    assign sum_done = sum_valid & sum_last;
    assign sum_chan = {pass_f[6:5] + sum_offset, pass_f[4:0]};
    assign hb1_done = sum_done & (sum_kind == KIND_HB1);
    assign hb2_done = sum_done & (sum_kind == KIND_HB2);
    assign fir_done = sum_done & (sum_kind == KIND_FIR);

    // FIR output
    logic gclk_output;

    always_ff @(posedge gclk_unit or negedge rst_n) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
        end else begin
            d_valid <= fir_done;
        end
    end

    clock_gate u_cg_output (
        .clk     (gclk_unit),
        .rst_n   (rst_n),
        .enable  (fir_done),
        .scan_en (scan_en),
        .gclk    (gclk_output)
    );

    always_ff @(posedge gclk_output or negedge rst_n) begin
        if (!rst_n) begin
            d_chan <= 7'd0;
            d      <= 24'd0;
        end else begin
            d_chan <= pass_f[6:0];
            d      <= sum_output;
        end
    end

endmodule
