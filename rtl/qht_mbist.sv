// March C- memory BIST over the four SRAMs in lock step.
// A rising edge of the synchronized TAP request starts a run, which takes the
// SRAMs from the functional logic until the next core reset. The sequencer
// issues one access a cycle through the wrappers' BIST ports, and each read is
// compared one cycle later against the element's expected value, with a sticky
// fail bit per SRAM. A core reset aborts a run and clears every result.
module qht_mbist (
    input  logic        clk,
    input  logic        rst,

    input  logic        start_req,
    output logic        start_ack,

    output logic        bist_active,
    output logic        bist_we,
    output logic [6:0]  bist_waddr,
    output logic [63:0] bist_wdata,
    output logic        bist_re,
    output logic [6:0]  bist_raddr,
    input  logic [63:0] bist_rdata0,
    input  logic [63:0] bist_rdata1,
    input  logic [63:0] bist_rdata2,
    input  logic [63:0] bist_rdata3,

    output logic        done,
    output logic        pass,
    output logic [3:0]  fail
);

    // elements of March C-
    typedef enum logic [2:0] {
        IDLE       = 3'd0,
        WRITE0     = 3'd1,
        UP_R0_W1   = 3'd2,
        UP_R1_W0   = 3'd3,
        DOWN_R0_W1 = 3'd4,
        DOWN_R1_W0 = 3'd5,
        READ0      = 3'd6,
        FINISH     = 3'd7
    } element_t;

    element_t   element;
    logic [6:0] address;
    logic       write_step;
    logic [1:0] drain;

    // start request
    logic request_synced;
    logic request_seen;
    logic start;

    qht_sync #(
        .WIDTH(1)
    ) u_start_sync (
        .clk(clk),
        .d(start_req),
        .q(request_synced)
    );

    assign start_ack = request_synced;
    assign start = request_synced & ~request_seen;

    // Reset loads the detector with the current level, so a request that
    // rises during reset is lost rather than started afterwards.
    always_ff @(posedge clk) begin
        request_seen <= request_synced;
    end

    // A start during a run is acknowledged but does not restart it.
    logic restart;

    assign restart = start && (element == IDLE || element == FINISH);

    // element decode
    logic down;
    logic last_address;
    logic read_value;
    logic write_value;

    assign down = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
    assign last_address = down ? (address == 7'd0) : (address == 7'd127);
    assign read_value = (element == UP_R1_W0) || (element == DOWN_R1_W0);
    assign write_value = (element == UP_R0_W1) || (element == DOWN_R0_W1);

    logic two_step;
    logic element_end;

    assign two_step = (element == UP_R0_W1) || (element == UP_R1_W0)
        || (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
    assign element_end = last_address && (write_step || !two_step);

    logic next_down;

    assign next_down = (element == UP_R1_W0) || (element == DOWN_R0_W1);

    // sequencer
    always_ff @(posedge clk) begin
        if (rst) begin
            element <= IDLE;
            address <= 7'd0;
            write_step <= 1'b0;
            drain <= 2'd0;
        end else if (restart) begin
            element <= WRITE0;
            address <= 7'd0;
            write_step <= 1'b0;
            drain <= 2'd0;
        end else begin
            case (element)
                IDLE: ;

                FINISH: begin
                    if (drain != 2'd3) begin
                        drain <= drain + 2'd1;
                    end
                end

                default: begin
                    if (two_step) begin
                        write_step <= ~write_step;
                    end
                    if (element_end) begin
                        element <= element_t'(element + 3'd1);
                        address <= next_down ? 7'd127 : 7'd0;
                        write_step <= 1'b0;
                    end else if (write_step || !two_step) begin
                        address <= down ? address - 7'd1 : address + 7'd1;
                    end
                end
            endcase
        end
    end

    // SRAM access registers
    logic issue_write;
    logic issue_read;

    assign issue_write = (element == WRITE0) || (two_step && write_step);
    assign issue_read = (element == READ0) || (two_step && !write_step);

    logic write_data_bit;

    always_ff @(posedge clk) begin
        if (rst) begin
            bist_we <= 1'b0;
            bist_re <= 1'b0;
        end else begin
            bist_we <= issue_write;
            bist_re <= issue_read;
        end
    end

    always_ff @(posedge clk) begin
        bist_waddr <= address;
        bist_raddr <= address;
        write_data_bit <= write_value;
    end

    assign bist_wdata = {64{write_data_bit}};

    // The SRAMs stay with the BIST from the start until the next core reset.
    always_ff @(posedge clk) begin
        if (rst) begin
            bist_active <= 1'b0;
        end else if (restart) begin
            bist_active <= 1'b1;
        end
    end

    // read check, one cycle behind the access
    logic access_expect;
    logic check;
    logic check_expect;
    logic [3:0] mismatch;

    always_ff @(posedge clk) begin
        if (rst) begin
            check <= 1'b0;
        end else begin
            check <= bist_re;
        end
    end

    always_ff @(posedge clk) begin
        access_expect <= read_value;
        check_expect <= access_expect;
    end

    assign mismatch[0] = |(bist_rdata0 ^ {64{check_expect}});
    assign mismatch[1] = |(bist_rdata1 ^ {64{check_expect}});
    assign mismatch[2] = |(bist_rdata2 ^ {64{check_expect}});
    assign mismatch[3] = |(bist_rdata3 ^ {64{check_expect}});

    // The TAP takes each flag through its own synchronizer, whose paths may
    // differ by up to a clk period, so no two of them change within two cycles:
    // done rises two cycles after pass is loaded, and on a core reset or a new
    // start done falls two cycles before pass and fail clear.
    logic finished;
    logic [1:0] clear_results;

    always_ff @(posedge clk) begin
        if (rst || restart) begin
            finished <= 1'b0;
        end else begin
            finished <= element == FINISH && drain == 2'd3;
        end
        clear_results <= {clear_results[0], rst || restart};
    end

    always_ff @(posedge clk) begin
        if (rst || restart) begin
            done <= 1'b0;
        end else if (finished) begin
            done <= 1'b1;
        end

        if (clear_results[1]) begin
            fail <= 4'd0;
            pass <= 1'b0;
        end else begin
            if (check) begin
                fail <= fail | mismatch;
            end
            if (element == FINISH && drain == 2'd2) begin
                pass <= (fail == 4'd0);
            end
        end
    end

endmodule
