// IEEE 1149.1 test access port with IDCODE, BYPASS, BIST and STATUS.
// The controller, instruction register and one shared data shift register run
// on tck and reset asynchronously on trst_n. BIST starts and STATUS snapshots
// go to the core as level requests that are held until the core's
// acknowledgement comes back through a synchronizer, and the BIST results
// return the same way. TDO changes on the falling edge of tck.
module qht_tap (
    input  logic         tck,
    input  logic         trst_n,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,

    output logic         bist_req,
    input  logic         bist_ack,
    input  logic         bist_done,
    input  logic         bist_pass,
    input  logic [3:0]   bist_fail,

    output logic         status_req,
    input  logic         status_ack,
    input  logic [191:0] status_snapshot
);

    // version field (bits 31:28) from tie cells, the rest fixed
    localparam logic [3:0] VERSION = 4'h2;
    localparam logic [27:0] IDCODE_FIXED = 28'h514_8001;

    logic [3:0] version;
    logic [31:0] idcode_value;

    qht_version_bit #(.VALUE(VERSION[0])) u_version_28 (.bit_out(version[0]));
    qht_version_bit #(.VALUE(VERSION[1])) u_version_29 (.bit_out(version[1]));
    qht_version_bit #(.VALUE(VERSION[2])) u_version_30 (.bit_out(version[2]));
    qht_version_bit #(.VALUE(VERSION[3])) u_version_31 (.bit_out(version[3]));

    assign idcode_value = {version, IDCODE_FIXED};

    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BIST = 4'b1000;
    localparam logic [3:0] IR_STATUS = 4'b1001;

    typedef enum logic [3:0] {
        EXIT2_DR         = 4'h0,
        EXIT1_DR         = 4'h1,
        SHIFT_DR         = 4'h2,
        PAUSE_DR         = 4'h3,
        SELECT_IR_SCAN   = 4'h4,
        UPDATE_DR        = 4'h5,
        CAPTURE_DR       = 4'h6,
        SELECT_DR_SCAN   = 4'h7,
        EXIT2_IR         = 4'h8,
        EXIT1_IR         = 4'h9,
        SHIFT_IR         = 4'hA,
        PAUSE_IR         = 4'hB,
        RUN_TEST_IDLE    = 4'hC,
        UPDATE_IR        = 4'hD,
        CAPTURE_IR       = 4'hE,
        TEST_LOGIC_RESET = 4'hF
    } tap_state_t;

    tap_state_t state;
    tap_state_t state_next;

    // controller
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // instruction register
    logic [3:0] ir_shift;
    logic [3:0] instruction;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'b0001;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IR_IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IR_IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // instruction decode
    logic select_idcode;
    logic select_bist;
    logic select_status;

    assign select_idcode = (instruction == IR_IDCODE);
    assign select_bist = (instruction == IR_BIST);
    assign select_status = (instruction == IR_STATUS);

    // results from the core
    logic bist_ack_synced;
    logic status_ack_synced;
    logic [5:0] bist_result_synced;

    qht_sync #(
        .WIDTH(1)
    ) u_bist_ack_sync (
        .clk(tck),
        .d(bist_ack),
        .q(bist_ack_synced)
    );

    qht_sync #(
        .WIDTH(1)
    ) u_status_ack_sync (
        .clk(tck),
        .d(status_ack),
        .q(status_ack_synced)
    );

    // The core changes done, pass and fail at least two cycles apart, done
    // last when it rises and first when it falls, so each bit can cross on its
    // own and a capture reads them whole.
    qht_sync #(
        .WIDTH(6)
    ) u_bist_result_sync (
        .clk(tck),
        .d({bist_fail, bist_pass, bist_done}),
        .q(bist_result_synced)
    );

    // data register, shared by every instruction
    logic [191:0] dr_shift;
    logic [191:0] dr_shifted;

    always_comb begin
        dr_shifted = {1'b0, dr_shift[191:1]};
        if (select_status) begin
            dr_shifted[191] = tdi;
        end else if (select_idcode) begin
            dr_shifted[31] = tdi;
        end else if (select_bist) begin
            dr_shifted[7] = tdi;
        end else begin
            dr_shifted[0] = tdi;
        end
    end

    // The data register needs no reset, as every scan starts with a capture.
    always_ff @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            if (select_status) begin
                dr_shift <= status_snapshot;
            end else if (select_idcode) begin
                dr_shift <= {160'd0, idcode_value};
            end else if (select_bist) begin
                dr_shift <= {184'd0, 2'b00, bist_result_synced};
            end else begin
                dr_shift <= '0;
            end
        end else if (state == SHIFT_DR) begin
            dr_shift <= dr_shifted;
        end
    end

    // BIST start
    logic bist_start;

    assign bist_start = (state == UPDATE_DR) && select_bist && dr_shift[0];

    // A start is taken only once the previous one has been acknowledged and
    // the acknowledgement has dropped again, so no edge is ever merged.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_req <= 1'b0;
        end else if (bist_req) begin
            if (bist_ack_synced) begin
                bist_req <= 1'b0;
            end
        end else if (bist_start && !bist_ack_synced) begin
            bist_req <= 1'b1;
        end
    end

    // STATUS snapshot request
    logic status_pending;

    // An Update-IR to STATUS during a running handshake waits until the
    // handshake is over, so the snapshot is always taken after the request.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            status_pending <= 1'b0;
            status_req <= 1'b0;
        end else begin
            if (state == UPDATE_IR && ir_shift == IR_STATUS) begin
                status_pending <= 1'b1;
            end else if (status_pending && !status_req && !status_ack_synced) begin
                status_pending <= 1'b0;
            end

            if (status_req) begin
                if (status_ack_synced) begin
                    status_req <= 1'b0;
                end
            end else if (status_pending && !status_ack_synced) begin
                status_req <= 1'b1;
            end
        end
    end

    // TDO on the falling edge
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
