// Each stream's word passes an input register and a decode register, where it is
// judged against the stream's open event. An accepted word is queued in the stream's
// 7-entry hold FIFO (and a stub also written to the stub store), a rejected one is
// only counted. Every cycle the barrier then looks at both FIFO heads, lets the stubs
// of the current event into their lanes, holds an EOE until its partner has arrived
// on the other stream, drops or aborts what does not fit, and keeps both lanes idle
// for four cycles after an EOE or ABORT.
module qht_link_rx (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        bist_active,

    input  logic        stub0_valid,
    input  logic [63:0] stub0_data,
    input  logic        stub1_valid,
    input  logic [63:0] stub1_data,
    output logic        stub_ready,

    // stub store writes
    output logic        wr_en0,
    output logic [6:0]  wr_addr0,
    output logic [2:0]  wr_tag0,
    output logic        wr_first0,
    output logic [63:0] wr_data0,
    output logic        wr_en1,
    output logic [6:0]  wr_addr1,
    output logic [2:0]  wr_tag1,
    output logic        wr_first1,
    output logic [63:0] wr_data1,

    // items leaving the barrier, stream 0
    output logic        item_valid0,
    output logic [1:0]  item_kind0,
    output logic [13:0] item_phi0,
    output logic [9:0]  item_r0,
    output logic [2:0]  item_layer0,
    output logic [4:0]  item_bend0,
    output logic [7:0]  item_address0,
    output logic [2:0]  item_tag0,
    output logic        cfg_valid0,
    output logic [63:0] cfg_word0,

    // items leaving the barrier, stream 1
    output logic        item_valid1,
    output logic [1:0]  item_kind1,
    output logic [13:0] item_phi1,
    output logic [9:0]  item_r1,
    output logic [2:0]  item_layer1,
    output logic [4:0]  item_bend1,
    output logic [7:0]  item_address1,
    output logic [2:0]  item_tag1,
    output logic        cfg_valid1,
    output logic [63:0] cfg_word1,

    // event release to the readout
    output logic        rel_valid,
    output logic [7:0]  rel_event,

    // status counter increments
    output logic        inc_stubs0,
    output logic        inc_stubs1,
    output logic        inc_perr0,
    output logic        inc_perr1,
    output logic        inc_events,
    output logic        inc_aborts,
    output logic [1:0]  inc_discards
);

    localparam logic [1:0] TYPE_STUB = 2'b00;
    localparam logic [1:0] TYPE_EOE = 2'b01;
    localparam logic [1:0] TYPE_CONFIG = 2'b10;

    localparam logic [1:0] KIND_STUB = 2'd0;
    localparam logic [1:0] KIND_EOE = 2'd1;
    localparam logic [1:0] KIND_ABORT = 2'd3;

    // Six entries cover a release; the seventh keeps the word decoded while the
    // head leaves after an abort, which comes a cycle later than a release can.
    localparam int DEPTH = 7;
    localparam logic [2:0] GAP_CYCLES = 3'd4;

    // A held entry keeps word bits 63:27 and 7:0, which is all that the barrier,
    // lane prep and configuration use, plus the stub's place in the stub store.
    localparam int ENTRY_BITS = 52;

    // nothing here is gated by scan
    logic unused_scan_en;
    assign unused_scan_en = scan_en;

    // ready output
    always_ff @(posedge clk) begin
        if (rst) begin
            stub_ready <= 1'b0;
        end else begin
            stub_ready <= !bist_active;
        end
    end

    // input and decode registers
    logic [1:0]  in_valid;
    logic [63:0] in_word [2];
    logic [1:0]  dec_valid;
    logic [63:0] dec_word [2];

    // A MAXCAND write is judged in the input register's cycle, because the hold
    // FIFO keeps data bits 7:0 only and decode has no time for a 16-bit compare.
    logic [1:0] dec_maxcand;

    always_ff @(posedge clk) begin
        in_word[0] <= stub0_data;
        in_word[1] <= stub1_data;
        dec_word[0] <= in_word[0];
        dec_word[1] <= in_word[1];
        for (int s = 0; s < 2; s++) begin
            dec_maxcand[s] <= in_word[s][55:48] == 8'h02 && in_word[s][15:0] != 16'd0 && in_word[s][15:0] <= 16'd16;
        end
        if (rst) begin
            in_valid <= 2'b00;
            dec_valid <= 2'b00;
        end else begin
            in_valid[0] <= stub0_valid && stub_ready;
            in_valid[1] <= stub1_valid && stub_ready;
            dec_valid <= in_valid;
        end
    end

    // stream state
    logic [1:0] open_event;
    logic [2:0] open_tag [2];
    logic [6:0] open_count [2];
    logic [1:0] expect_valid;
    logic [2:0] expect_tag [2];

    // hold FIFOs, shifted so that entry 0 is always the head
    logic [DEPTH-1:0]      held [2];
    logic [ENTRY_BITS-1:0] entry [2][DEPTH];

    // word checks
    logic [1:0]  accept;
    logic [1:0]  accept_stub;
    logic [1:0]  reject;
    logic [1:0]  same_event;
    logic [6:0]  store_place [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            logic [1:0] word_type;
            logic [2:0] word_tag;
            logic       layer_ok;
            logic       config_ok;
            logic       next_event;
            logic       first_event;
            logic       stub_ok;

            word_type = dec_word[s][63:62];
            word_tag = dec_word[s][61:59];
            layer_ok = dec_word[s][58:56] < 3'd6;

            if (dec_word[s][61]) begin
                config_ok = dec_word[s][60:56] < 5'd24 && dec_word[s][55:53] < 3'd6;
            end else begin
                config_ok = dec_word[s][55:49] == 7'd0 || dec_maxcand[s];
            end

            same_event[s] = open_event[s] && word_tag == open_tag[s];
            next_event = open_event[s] && word_tag == open_tag[s] + 3'd1;
            first_event = !open_event[s] && (!expect_valid[s] || expect_tag[s] == word_tag);
            stub_ok = layer_ok && ((same_event[s] && !open_count[s][6]) || next_event || first_event);

            accept_stub[s] = dec_valid[s] && !held[s][DEPTH-1] && word_type == TYPE_STUB && stub_ok;
            accept[s] = accept_stub[s];
            if (dec_valid[s] && !held[s][DEPTH-1] && word_type == TYPE_EOE) begin
                accept[s] = 1'b1;
            end
            if (dec_valid[s] && !held[s][DEPTH-1] && word_type == TYPE_CONFIG && config_ok) begin
                accept[s] = 1'b1;
            end
            reject[s] = dec_valid[s] && !accept[s];
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (rst) begin
                open_event[s] <= 1'b0;
                expect_valid[s] <= 1'b0;
            end else if (accept[s]) begin
                if (dec_word[s][63:62] == TYPE_STUB) begin
                    open_event[s] <= 1'b1;
                end else begin
                    open_event[s] <= 1'b0;
                end
                if (dec_word[s][63:62] == TYPE_EOE) begin
                    expect_valid[s] <= 1'b1;
                end
                if (dec_word[s][63:62] == TYPE_CONFIG) begin
                    expect_valid[s] <= 1'b0;
                end
            end
            if (accept_stub[s]) begin
                open_tag[s] <= dec_word[s][61:59];
                open_count[s] <= same_event[s] ? open_count[s] + 7'd1 : 7'd1;
            end
            if (accept[s] && dec_word[s][63:62] == TYPE_EOE) begin
                expect_tag[s] <= dec_word[s][50:48] + 3'd1;
            end
        end
    end

    // stub store writes, one place after another around the store
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (rst) begin
                store_place[s] <= '0;
            end else if (accept_stub[s]) begin
                store_place[s] <= store_place[s] + 7'd1;
            end
        end
    end

    assign wr_en0 = accept_stub[0];
    assign wr_addr0 = store_place[0];
    assign wr_tag0 = dec_word[0][61:59];
    assign wr_first0 = !same_event[0];
    assign wr_data0 = dec_word[0];
    assign wr_en1 = accept_stub[1];
    assign wr_addr1 = store_place[1];
    assign wr_tag1 = dec_word[1][61:59];
    assign wr_first1 = !same_event[1];
    assign wr_data1 = dec_word[1];

    // FIFO heads
    logic [1:0]  head_present;
    logic [63:0] head_word [2];
    logic [6:0]  head_place [2];
    logic [1:0]  head_stub;
    logic [1:0]  head_eoe;
    logic [1:0]  head_config;
    logic [1:0]  head_event_word;
    logic [2:0]  head_tag [2];
    logic [7:0]  head_number [2];
    logic [1:0]  config_ahead;
    logic [1:0]  second_held;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            logic stub_seen;

            head_present[s] = held[s][0];
            head_word[s] = {entry[s][0][51:15], 19'd0, entry[s][0][14:7]};
            head_place[s] = entry[s][0][6:0];
            head_stub[s] = head_present[s] && head_word[s][63:62] == TYPE_STUB;
            head_eoe[s] = head_present[s] && head_word[s][63:62] == TYPE_EOE;
            head_config[s] = head_present[s] && head_word[s][63:62] == TYPE_CONFIG;
            head_event_word[s] = head_stub[s] || head_eoe[s];
            head_number[s] = head_word[s][55:48];
            head_tag[s] = head_eoe[s] ? head_word[s][50:48] : head_word[s][61:59];

            second_held[s] = held[s][1];

            // a configuration word ahead of the FIFO's first stub
            config_ahead[s] = 1'b0;
            stub_seen = 1'b0;
            for (int i = 0; i < DEPTH; i++) begin
                if (held[s][i] && entry[s][i][51:50] == TYPE_CONFIG && !stub_seen) begin
                    config_ahead[s] = 1'b1;
                end
                if (held[s][i] && entry[s][i][51:50] == TYPE_STUB) begin
                    stub_seen = 1'b1;
                end
            end
        end
    end

    // barrier state
    logic       cur_valid;
    logic [2:0] cur_tag;
    logic [1:0] drop_valid;
    logic [2:0] drop_tag [2];
    logic [2:0] gap;

    logic       cur_valid_next;
    logic [2:0] cur_tag_next;
    logic [1:0] drop_valid_next;
    logic [2:0] drop_tag_next [2];
    logic [2:0] gap_next;

    // barrier decision
    logic [1:0] judged;
    logic [1:0] discard;
    logic [1:0] pass_stub;
    logic [1:0] pass_config;
    logic [1:0] may_start;
    logic [1:0] partner_lost;
    logic       eoe_pair;
    logic       release_event;
    logic       abort_event;

    always_comb begin
        logic [2:0] distance [2];
        logic [1:0] older;
        logic [1:0] newer;
        logic [7:0] number_ahead;
        logic [2:0] tag_ahead;

        judged = head_present;
        discard = 2'b00;
        pass_stub = 2'b00;
        pass_config = 2'b00;
        may_start = 2'b00;
        partner_lost = 2'b00;
        eoe_pair = 1'b0;
        release_event = 1'b0;
        abort_event = 1'b0;
        cur_valid_next = cur_valid;
        cur_tag_next = cur_tag;
        drop_valid_next = drop_valid;
        drop_tag_next = drop_tag;
        gap_next = gap;

        for (int s = 0; s < 2; s++) begin
            distance[s] = head_tag[s] - cur_tag;
            older[s] = distance[s][2];
            newer[s] = !distance[s][2] && distance[s] != 3'd0;
        end
        number_ahead = head_number[1] - head_number[0];
        tag_ahead = head_tag[1] - head_tag[0];

        // Rest of a dropped event, in the gap too, so that an aborted event's EOE
        // gives up its FIFO place before the next event's words fill the FIFO.
        for (int s = 0; s < 2; s++) begin
            if (drop_valid[s] && head_event_word[s]) begin
                if (head_tag[s] == drop_tag[s]) begin
                    discard[s] = 1'b1;
                    judged[s] = 1'b0;
                end else begin
                    drop_valid_next[s] = 1'b0;
                end
            end
        end

        if (gap != 3'd0) begin
            // extraction gap
            gap_next = gap - 3'd1;
            judged = 2'b00;
        end else begin
            if (cur_valid) begin
                // words older than the current event
                for (int s = 0; s < 2; s++) begin
                    if (judged[s] && head_event_word[s] && older[s]) begin
                        discard[s] = 1'b1;
                        judged[s] = 1'b0;
                    end
                end

                // An EOE of the current event with a word behind it, while the
                // other FIFO is empty, has lost its partner.
                for (int s = 0; s < 2; s++) begin
                    partner_lost[s] = judged[s] && head_eoe[s] && distance[s] == 3'd0
                        && second_held[s] && !head_present[1 - s];
                end

                if (|(judged & ((head_event_word & newer) | head_config)) || |partner_lost) begin
                    // newer word, configuration or a lost partner aborts the event
                    abort_event = 1'b1;
                    drop_valid_next = 2'b11;
                    drop_tag_next[0] = cur_tag;
                    drop_tag_next[1] = cur_tag;
                    cur_valid_next = 1'b0;
                    gap_next = GAP_CYCLES;
                end else if (judged == 2'b11 && head_eoe == 2'b11) begin
                    // both EOE words of the current event
                    eoe_pair = 1'b1;
                    release_event = head_number[0] == head_number[1];
                    abort_event = head_number[0] != head_number[1];
                    cur_valid_next = 1'b0;
                    gap_next = GAP_CYCLES;
                end else begin
                    pass_stub = judged & head_stub;
                end
            end else begin
                // EOE words with no event open
                if (judged == 2'b11 && head_eoe == 2'b11) begin
                    if (number_ahead == 8'd0) begin
                        eoe_pair = 1'b1;
                        release_event = 1'b1;
                        gap_next = GAP_CYCLES;
                    end else if (!number_ahead[7] || number_ahead == 8'd128) begin
                        // stream 0 gives way when the numbers are 128 apart
                        discard[0] = 1'b1;
                    end else begin
                        discard[1] = 1'b1;
                    end
                end

                // configuration
                pass_config = judged & head_config;

                // a stub opens the next event
                may_start[0] = judged[0] && head_stub[0] && !config_ahead[1];
                may_start[1] = judged[1] && head_stub[1] && !config_ahead[0];
                if (may_start == 2'b11 && tag_ahead != 3'd0) begin
                    // stream 0 gives way when the tags are four apart
                    if (!tag_ahead[2] || tag_ahead == 3'd4) begin
                        discard[0] = 1'b1;
                        drop_valid_next[0] = 1'b1;
                        drop_tag_next[0] = head_tag[0];
                        pass_stub[1] = 1'b1;
                        cur_tag_next = head_tag[1];
                    end else begin
                        discard[1] = 1'b1;
                        drop_valid_next[1] = 1'b1;
                        drop_tag_next[1] = head_tag[1];
                        pass_stub[0] = 1'b1;
                        cur_tag_next = head_tag[0];
                    end
                    cur_valid_next = 1'b1;
                end else if (may_start != 2'b00) begin
                    pass_stub = may_start;
                    cur_valid_next = 1'b1;
                    cur_tag_next = may_start[0] ? head_tag[0] : head_tag[1];
                end

                // An EOE that meets no EOE on the other stream waits for its
                // partner only while it is alone in its FIFO or the other
                // stream starts an event; otherwise its partner was lost.
                for (int s = 0; s < 2; s++) begin
                    if (judged[s] && head_eoe[s] && !head_eoe[1 - s] && second_held[s]
                        && !may_start[1 - s]) begin
                        discard[s] = 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cur_valid <= 1'b0;
            drop_valid <= 2'b00;
            gap <= 3'd0;
        end else begin
            cur_valid <= cur_valid_next;
            drop_valid <= drop_valid_next;
            gap <= gap_next;
        end
        cur_tag <= cur_tag_next;
        drop_tag[0] <= drop_tag_next[0];
        drop_tag[1] <= drop_tag_next[1];
    end

    // FIFO shift and fill
    logic [1:0] pop;

    assign pop = discard | pass_stub | pass_config | {eoe_pair, eoe_pair};

    // The barrier's pop arrives late in the cycle, so it only picks between the
    // shifted and the unshifted next contents, each with the new word already placed.
    logic [DEPTH-1:0]      free_slot [2];
    logic [ENTRY_BITS-1:0] new_entry [2];
    logic [ENTRY_BITS-1:0] stay [2][DEPTH];
    logic [ENTRY_BITS-1:0] shift [2][DEPTH];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            free_slot[s] = ~held[s] & {held[s][DEPTH-2:0], 1'b1};
            new_entry[s] = {dec_word[s][63:27], dec_word[s][7:0], store_place[s]};
            for (int i = 0; i < DEPTH; i++) begin
                stay[s][i] = accept[s] && free_slot[s][i] ? new_entry[s] : entry[s][i];
            end
            for (int i = 0; i < DEPTH - 1; i++) begin
                shift[s][i] = accept[s] && free_slot[s][i + 1] ? new_entry[s] : entry[s][i + 1];
            end
            shift[s][DEPTH-1] = entry[s][DEPTH-1];
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < DEPTH; i++) begin
                entry[s][i] <= pop[s] ? shift[s][i] : stay[s][i];
            end
            if (rst) begin
                held[s] <= '0;
            end else if (pop[s]) begin
                held[s] <= (held[s] | (free_slot[s] & {DEPTH{accept[s]}})) >> 1;
            end else begin
                held[s] <= held[s] | (free_slot[s] & {DEPTH{accept[s]}});
            end
        end
    end

    // lane items
    logic [1:0] item_valid;
    logic [1:0] item_kind;

    assign item_valid = pass_stub | {2{release_event || abort_event}};
    assign item_kind = abort_event ? KIND_ABORT : release_event ? KIND_EOE : KIND_STUB;

    assign item_valid0 = item_valid[0];
    assign item_kind0 = item_kind;
    assign item_phi0 = head_word[0][55:42];
    assign item_r0 = head_word[0][41:32];
    assign item_layer0 = head_word[0][58:56];
    assign item_bend0 = head_word[0][31:27];
    assign item_address0 = {1'b0, head_place[0]};
    assign item_tag0 = abort_event ? cur_tag : head_tag[0];
    assign cfg_valid0 = pass_config[0];
    assign cfg_word0 = head_word[0];

    assign item_valid1 = item_valid[1];
    assign item_kind1 = item_kind;
    assign item_phi1 = head_word[1][55:42];
    assign item_r1 = head_word[1][41:32];
    assign item_layer1 = head_word[1][58:56];
    assign item_bend1 = head_word[1][31:27];
    assign item_address1 = {1'b1, head_place[1]};
    assign item_tag1 = abort_event ? cur_tag : head_tag[1];
    assign cfg_valid1 = pass_config[1];
    assign cfg_word1 = head_word[1];

    assign rel_valid = release_event;
    assign rel_event = head_number[0];

    // The counters lie across the top, so their increments leave from registers.
    always_ff @(posedge clk) begin
        if (rst) begin
            inc_stubs0 <= 1'b0;
            inc_stubs1 <= 1'b0;
            inc_perr0 <= 1'b0;
            inc_perr1 <= 1'b0;
            inc_events <= 1'b0;
            inc_aborts <= 1'b0;
            inc_discards <= 2'd0;
        end else begin
            inc_stubs0 <= accept_stub[0];
            inc_stubs1 <= accept_stub[1];
            inc_perr0 <= reject[0];
            inc_perr1 <= reject[1];
            inc_events <= release_event;
            inc_aborts <= abort_event;
            inc_discards <= {1'b0, discard[0]} + {1'b0, discard[1]};
        end
    end

    // barrier rules
    logic lanes_busy;

    assign lanes_busy = |item_valid || |pass_config;

    eoe_on_both_lanes : assert property (@(posedge clk) disable iff (rst)
        (item_valid0 && item_kind0 == KIND_EOE) == (item_valid1 && item_kind1 == KIND_EOE));

    abort_on_both_lanes : assert property (@(posedge clk) disable iff (rst)
        (item_valid0 && item_kind0 == KIND_ABORT) == (item_valid1 && item_kind1 == KIND_ABORT));

    gap_after_eoe_or_abort : assert property (@(posedge clk) disable iff (rst)
        release_event || abort_event |=> gap == GAP_CYCLES);

    lanes_quiet_in_gap : assert property (@(posedge clk) disable iff (rst)
        gap != 3'd0 |-> !lanes_busy);

    pop_only_from_a_head : assert property (@(posedge clk) disable iff (rst)
        (pop & ~head_present) == 2'b00);

    // Out of the gap, the barrier only waits for the link: when nothing leaves,
    // one FIFO holds a lone EOE and the other is empty, or both are empty.
    barrier_never_stalls : assert property (@(posedge clk) disable iff (rst)
        gap == 3'd0 && pop == 2'b00 && !abort_event |->
        (held[0] == '0 && (held[1] == '0 || (held[1] == DEPTH'(1) && head_eoe[1])))
        || (held[1] == '0 && held[0] == DEPTH'(1) && head_eoe[0]));

endmodule
