// One curvature column of the Hough array. Each lane register takes the word
// from the west and moves its phi from the previous column's lower edge to our
// own, and a second register beside it holds our upper edge. Both edges come in
// already computed, which leaves no adder in front of the lane register. A stub whose bend passes the layer's window sets that layer in the cells
// at both ends of our curvature range, one cycle after we register the decoded
// hit. An EOE marks the cells with five or more layers, moves up to four of them
// into the readout queue over the idle gap and then clears the column.

module qht_column #(
    parameter int NPHI = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_en,
    input  logic [4:0]  column,

    input  logic        lane0_in_valid,
    input  logic [1:0]  lane0_in_kind,
    input  logic [41:0] lane0_in_data,
    input  logic [15:0] lane0_in_lower,
    input  logic [15:0] lane0_in_upper,
    input  logic        lane1_in_valid,
    input  logic [1:0]  lane1_in_kind,
    input  logic [41:0] lane1_in_data,
    input  logic [15:0] lane1_in_lower,
    input  logic [15:0] lane1_in_upper,

    output logic        lane0_valid,
    output logic [1:0]  lane0_kind,
    output logic [41:0] lane0_data,
    output logic [15:0] lane0_upper,
    output logic        lane1_valid,
    output logic [1:0]  lane1_kind,
    output logic [41:0] lane1_data,
    output logic [15:0] lane1_upper,

    output logic        head_valid,
    output logic [67:0] head_data,
    input  logic        head_pop
);

    localparam logic [1:0] KIND_STUB = 2'd0;
    localparam logic [1:0] KIND_EOE = 2'd1;
    localparam logic [1:0] KIND_WINDOW = 2'd2;
    localparam logic [1:0] KIND_ABORT = 2'd3;

    localparam int LAYERS = 6;
    localparam int QUEUE_DEPTH = 8;
    localparam int INDEX_BITS = NPHI > 32 ? 6 : NPHI > 16 ? 5 : 4;
    localparam int PAYLOAD_BITS = 3 + INDEX_BITS + 54;

    // Lane registers

    logic        in_valid [2];
    logic [1:0]  in_kind [2];
    logic [41:0] in_data [2];
    logic [15:0] in_lower [2];
    logic [15:0] in_upper [2];

    logic        lane_valid [2];
    logic [1:0]  lane_kind [2];
    logic [41:0] lane_data [2];
    logic [15:0] lane_upper [2];

    assign in_valid[0] = lane0_in_valid;
    assign in_kind[0] = lane0_in_kind;
    assign in_data[0] = lane0_in_data;
    assign in_valid[1] = lane1_in_valid;
    assign in_kind[1] = lane1_in_kind;
    assign in_data[1] = lane1_in_data;
    assign in_lower[0] = lane0_in_lower;
    assign in_lower[1] = lane1_in_lower;
    assign in_upper[0] = lane0_in_upper;
    assign in_upper[1] = lane1_in_upper;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic        in_stub;
        logic [15:0] lower_phi;

        // Words other than stubs pass their fields unchanged
        assign in_stub = in_kind[lane] == KIND_STUB;
        assign lower_phi = in_stub ? in_lower[lane] : in_data[lane][41:26];

        always_ff @(posedge clk) begin
            if (rst) begin
                lane_valid[lane] <= 1'b0;
            end else begin
                lane_valid[lane] <= in_valid[lane];
            end
        end

        always_ff @(posedge clk) begin
            lane_kind[lane] <= in_kind[lane];
            lane_data[lane] <= {lower_phi, in_data[lane][25:0]};
            lane_upper[lane] <= in_upper[lane];
        end
    end

    assign lane0_valid = lane_valid[0];
    assign lane0_kind = lane_kind[0];
    assign lane0_data = lane_data[0];
    assign lane0_upper = lane_upper[0];
    assign lane1_valid = lane_valid[1];
    assign lane1_kind = lane_kind[1];
    assign lane1_data = lane_data[1];
    assign lane1_upper = lane_upper[1];

    // Item decode

    logic lane_stub [2];
    logic lane_window [2];
    logic eoe_now;
    logic abort_now;

    assign lane_stub[0] = lane_valid[0] && lane_kind[0] == KIND_STUB;
    assign lane_stub[1] = lane_valid[1] && lane_kind[1] == KIND_STUB;
    assign lane_window[0] = lane_valid[0] && lane_kind[0] == KIND_WINDOW && lane_data[0][17:13] == column;
    assign lane_window[1] = lane_valid[1] && lane_kind[1] == KIND_WINDOW && lane_data[1][17:13] == column;
    assign eoe_now = lane_valid[0] && lane_kind[0] == KIND_EOE;
    assign abort_now = lane_valid[0] && lane_kind[0] == KIND_ABORT;

    // Bend windows

    logic [4:0] window_low [LAYERS];
    logic [4:0] window_high [LAYERS];
    logic       window_clk;

    qht_clock_gate u_window_gate (
        .clk     (clk),
        .en      (lane_window[0] || lane_window[1] || rst),
        .test_en (test_en),
        .gclk    (window_clk)
    );

    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_window
        logic write0;
        logic write1;

        assign write0 = lane_window[0] && lane_data[0][12:10] == 3'(layer);
        assign write1 = lane_window[1] && lane_data[1][12:10] == 3'(layer);

        always_ff @(posedge window_clk) begin
            if (rst) begin
                window_low[layer] <= 5'b10000;
                window_high[layer] <= 5'b01111;
            end else if (write0) begin
                window_low[layer] <= lane_data[0][9:5];
                window_high[layer] <= lane_data[0][4:0];
            end else if (write1) begin
                window_low[layer] <= lane_data[1][9:5];
                window_high[layer] <= lane_data[1][4:0];
            end
        end
    end

    // Hit decode

    logic [NPHI-1:0]   hit_cells [2];
    logic [LAYERS-1:0] hit_layer [2];
    logic [7:0]        hit_address [2];

    for (genvar lane = 0; lane < 2; lane++) begin : g_hit
        logic [6:0]        low_bin;
        logic [6:0]        high_bin;
        logic [2:0]        layer;
        logic [4:0]        bend;
        logic              bend_pass;
        logic [NPHI-1:0]   cells;
        logic [LAYERS-1:0] layer_select;

        assign low_bin = lane_data[lane][41:35];
        assign high_bin = lane_upper[lane][15:9];
        assign layer = lane_data[lane][15:13];
        assign bend = lane_data[lane][12:8];

        always_comb begin
            bend_pass = 1'b0;
            for (int index = 0; index < LAYERS; index++) begin
                if (layer == 3'(index)) begin
                    bend_pass = $signed(bend) >= $signed(window_low[index]) && $signed(bend) <= $signed(window_high[index]);
                end
            end
        end

        for (genvar c = 0; c < NPHI; c++) begin : g_cell
            assign cells[c] = low_bin == 7'(c) || high_bin == 7'(c);
        end

        for (genvar index = 0; index < LAYERS; index++) begin : g_layer
            assign layer_select[index] = layer == 3'(index);
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                hit_cells[lane] <= '0;
            end else begin
                hit_cells[lane] <= cells & {NPHI{lane_stub[lane] && bend_pass}};
            end
        end

        always_ff @(posedge clk) begin
            hit_layer[lane] <= layer_select;
            hit_address[lane] <= lane_data[lane][7:0];
        end
    end

    // Extraction sequence

    logic [5:1] extract_stage;
    logic       abort_stage;
    logic [2:0] extract_tag;
    logic       pick_active;
    logic       clear_cells;

    always_ff @(posedge clk) begin
        if (rst) begin
            extract_stage <= '0;
            abort_stage <= 1'b0;
        end else begin
            extract_stage <= {extract_stage[4:1], eoe_now};
            abort_stage <= abort_now;
        end
    end

    always_ff @(posedge clk) begin
        if (eoe_now) begin
            extract_tag <= lane_data[0][2:0];
        end
    end

    assign pick_active = |extract_stage[5:2];
    assign clear_cells = extract_stage[5] || abort_stage;

    // Cell state

    logic [LAYERS-1:0] cell_set [NPHI];
    logic [7:0]        cell_address [NPHI][LAYERS];
    logic [NPHI-1:0]   cell_mark;

    for (genvar c = 0; c < NPHI; c++) begin : g_cell
        logic              cell_clk;
        logic [LAYERS-1:0] take0;
        logic [LAYERS-1:0] take1;
        logic [LAYERS-1:0] set;
        logic [7:0]        address [LAYERS];
        logic [2:0]        layer_count;

        qht_clock_gate u_cell_gate (
            .clk     (clk),
            .en      (hit_cells[0][c] || hit_cells[1][c] || clear_cells || rst),
            .test_en (test_en),
            .gclk    (cell_clk)
        );

        assign take0 = hit_layer[0] & {LAYERS{hit_cells[0][c]}};
        assign take1 = hit_layer[1] & {LAYERS{hit_cells[1][c]}};

        always_ff @(posedge cell_clk) begin
            if (rst || clear_cells) begin
                set <= '0;
            end else begin
                set <= set | take0 | take1;
            end
        end

        // An address is read only while its set bit is up, so a layer without a
        // hit may load lane 1's address here and the load needs no hit term.
        always_ff @(posedge cell_clk) begin
            for (int layer = 0; layer < LAYERS; layer++) begin
                if (!set[layer]) begin
                    address[layer] <= take0[layer] ? hit_address[0] : hit_address[1];
                end
            end
        end

        assign cell_set[c] = set;
        assign cell_address[c] = address;

        always_comb begin
            layer_count = '0;
            for (int layer = 0; layer < LAYERS; layer++) begin
                layer_count = layer_count + 3'(set[layer]);
            end
        end

        assign cell_mark[c] = layer_count >= 3'd5;
    end

    // Candidate pick

    // The lowest marked cell is found a cycle ahead and kept one-hot in
    // pick_select, so the pick itself is only the wide select below. Cell 0 is
    // always taken first and never stays in marked.
    logic [NPHI-1:1]   marked;
    logic [NPHI-1:1]   marked_rest;
    logic [NPHI-1:0]   pick_select;
    logic [NPHI-1:0]   mark_source;
    logic [NPHI-1:0]   mark_lowest;
    logic              pick_found;
    logic [5:0]        pick_index;
    logic [LAYERS-1:0] pick_mask;
    logic [47:0]       pick_address;

    assign mark_source = extract_stage[1] ? cell_mark : {marked, 1'b0};
    assign marked_rest = mark_source[NPHI-1:1] & ~mark_lowest[NPHI-1:1];

    always_comb begin
        logic lower;

        lower = 1'b0;
        for (int c = 0; c < NPHI; c++) begin
            mark_lowest[c] = mark_source[c] && !lower;
            lower = lower || mark_source[c];
        end
    end

    always_ff @(posedge clk) begin
        if (extract_stage[1] || pick_active) begin
            marked <= marked_rest;
            pick_select <= mark_lowest;
        end
    end

    assign pick_found = |pick_select;

    always_comb begin
        pick_index = '0;
        pick_mask = '0;
        pick_address = '0;
        for (int c = 0; c < NPHI; c++) begin
            pick_index = pick_index | (6'(c) & {6{pick_select[c]}});
            pick_mask = pick_mask | (cell_set[c] & {LAYERS{pick_select[c]}});
            for (int layer = 0; layer < LAYERS; layer++) begin
                pick_address[8*layer +: 8] = pick_address[8*layer +: 8] | (cell_address[c][layer] & {8{pick_select[c]}});
            end
        end
        for (int layer = 0; layer < LAYERS; layer++) begin
            pick_address[8*layer +: 8] = pick_address[8*layer +: 8] & {8{pick_mask[layer]}};
        end
    end

    // Readout queue

    logic [PAYLOAD_BITS-1:0] queue_entry [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0]  entry_valid;
    logic [QUEUE_DEPTH-1:0]  write_select;
    logic [QUEUE_DEPTH-1:0]  read_select;
    logic                    queue_full;
    logic                    queue_push;
    logic [PAYLOAD_BITS-1:0] pick_payload;
    logic [PAYLOAD_BITS-1:0] head_entry;

    // A pick that finds the queue full is still unmarked and counts toward the
    // four picks of the event.
    assign queue_full = |(entry_valid & write_select);
    assign queue_push = pick_active && pick_found && !queue_full;
    assign pick_payload = {extract_tag, pick_index[INDEX_BITS-1:0], pick_mask, pick_address};

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
        logic                    entry_clk;
        logic [PAYLOAD_BITS-1:0] payload;

        qht_clock_gate u_entry_gate (
            .clk     (clk),
            .en      (queue_push && write_select[entry]),
            .test_en (test_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            payload <= pick_payload;
        end

        assign queue_entry[entry] = payload;
    end

    // One-hot pointers keep the head select shallow
    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
            write_select <= QUEUE_DEPTH'(1);
            read_select <= QUEUE_DEPTH'(1);
        end else begin
            entry_valid <= (entry_valid | (write_select & {QUEUE_DEPTH{queue_push}})) & ~(read_select & {QUEUE_DEPTH{head_pop}});
            if (queue_push) begin
                write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
            end
            if (head_pop) begin
                read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
            end
        end
    end

    // Head register

    // We copy the head entry into a register to start the tile's chain choice at
    // flops instead of behind the read-pointer mux. A pop loads the entry behind
    // the head, or the pick when that entry is written in the same cycle. An
    // empty queue loads the pick directly.
    logic [QUEUE_DEPTH-1:0]  next_select;
    logic [PAYLOAD_BITS-1:0] next_entry;
    logic                    next_valid;
    logic                    next_written;
    logic                    head_load;
    logic                    head_clk;
    logic                    head_present;

    assign next_select = {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
    assign next_valid = |(entry_valid & next_select);
    assign next_written = queue_push && |(write_select & next_select);
    assign head_load = head_pop || (queue_push && !head_present);

    always_comb begin
        next_entry = '0;
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            next_entry = next_entry | (queue_entry[entry] & {PAYLOAD_BITS{next_select[entry]}});
        end
    end

    qht_clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_load),
        .test_en (test_en),
        .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_entry <= head_present && !next_written ? next_entry : pick_payload;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_present <= 1'b0;
        end else if (head_pop) begin
            head_present <= next_valid || next_written;
        end else if (queue_push) begin
            head_present <= 1'b1;
        end
    end

    assign head_valid = head_present;
    assign head_data = {head_entry[PAYLOAD_BITS-1 -: 3], column, 6'(head_entry[54 +: INDEX_BITS]), head_entry[53:0]};

endmodule
