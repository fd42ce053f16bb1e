// One hardened tile: three columns in a row on both lanes, the readout chain
// stage and the duplication-bus register. The chain register forwards the west
// word when there is one and otherwise takes the head of the oldest event from
// our three queues. We count the words of each tag that the chain register loads
// and drop queued candidates of a tag once 16 of its words have passed.

module qht_tile #(
    parameter int NPHI = qht_pkg::NPHI
) (
    input  logic         lane0_in_valid,
    input  logic [1:0]   lane0_in_kind,
    input  logic [41:0]  lane0_in_data,
    input  logic         lane1_in_valid,
    input  logic [1:0]   lane1_in_kind,
    input  logic [41:0]  lane1_in_data,
    input  logic         ro_in_valid,
    input  logic [67:0]  ro_in_data,
    input  logic [287:0] thru_in,
    // The layout stitches the scan chains, so the RTL leaves scan_in open.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         lane0_out_valid,
    output logic [1:0]   lane0_out_kind,
    output logic [41:0]  lane0_out_data,
    output logic         lane1_out_valid,
    output logic [1:0]   lane1_out_kind,
    output logic [41:0]  lane1_out_data,
    output logic         ro_out_valid,
    output logic [67:0]  ro_out_data,
    output logic [287:0] thru_out,
    output logic [31:0]  scan_out,

    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [2:0]   tile_id
);

    localparam int COLUMNS = 3;
    localparam int CAP = 16;

    // Local reset

    logic reset;

    always_ff @(posedge clk) begin
        reset <= rst;
    end

    // Duplication bus

    always_ff @(posedge clk) begin
        thru_out <= thru_in;
    end

    assign scan_out = '0;

    // Columns

    logic        lane0_valid [COLUMNS+1];
    logic [1:0]  lane0_kind [COLUMNS+1];
    logic [41:0] lane0_data [COLUMNS+1];
    logic        lane1_valid [COLUMNS+1];
    logic [1:0]  lane1_kind [COLUMNS+1];
    logic [41:0] lane1_data [COLUMNS+1];
    logic [15:0] lane0_lower [COLUMNS];
    logic [15:0] lane0_upper [COLUMNS];
    logic [15:0] lane1_lower [COLUMNS];
    logic [15:0] lane1_upper [COLUMNS];
    logic [15:0] lane0_edge [COLUMNS];
    logic [15:0] lane1_edge [COLUMNS];

    logic        head_valid [COLUMNS];
    logic [67:0] head_data [COLUMNS];
    logic        head_pop [COLUMNS];

    logic [4:0]  first_column;

    assign first_column = {tile_id, 1'b0} + {2'b00, tile_id};

    assign lane0_valid[0] = lane0_in_valid;
    assign lane0_kind[0] = lane0_in_kind;
    assign lane0_data[0] = lane0_in_data;
    assign lane1_valid[0] = lane1_in_valid;
    assign lane1_kind[0] = lane1_in_kind;
    assign lane1_data[0] = lane1_in_data;

    // Column edges

    // Each column takes both its edges ready-made, so the register that drives
    // the lane outputs at the east edge loads through a select alone. The first
    // column's upper edge subtracts twice the step to keep the input pins one
    // adder from their registers. Other words carry no step and ignore both.
    assign lane0_lower[0] = lane0_in_data[41:26] - {6'd0, lane0_in_data[25:16]};
    assign lane0_upper[0] = lane0_in_data[41:26] - {5'd0, lane0_in_data[25:16], 1'b0};
    assign lane1_lower[0] = lane1_in_data[41:26] - {6'd0, lane1_in_data[25:16]};
    assign lane1_upper[0] = lane1_in_data[41:26] - {5'd0, lane1_in_data[25:16], 1'b0};

    for (genvar j = 1; j < COLUMNS; j++) begin : g_edge
        assign lane0_lower[j] = lane0_edge[j-1];
        assign lane0_upper[j] = lane0_edge[j-1] - {6'd0, lane0_data[j][25:16]};
        assign lane1_lower[j] = lane1_edge[j-1];
        assign lane1_upper[j] = lane1_edge[j-1] - {6'd0, lane1_data[j][25:16]};
    end

    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
        qht_column #(
            .NPHI (NPHI)
        ) u_column (
            .clk            (clk),
            .rst            (reset),
            .test_en        (scan_en),
            .column         (first_column + 5'(j)),
            .lane0_in_valid (lane0_valid[j]),
            .lane0_in_kind  (lane0_kind[j]),
            .lane0_in_data  (lane0_data[j]),
            .lane0_in_lower (lane0_lower[j]),
            .lane0_in_upper (lane0_upper[j]),
            .lane1_in_valid (lane1_valid[j]),
            .lane1_in_kind  (lane1_kind[j]),
            .lane1_in_data  (lane1_data[j]),
            .lane1_in_lower (lane1_lower[j]),
            .lane1_in_upper (lane1_upper[j]),
            .lane0_valid    (lane0_valid[j+1]),
            .lane0_kind     (lane0_kind[j+1]),
            .lane0_data     (lane0_data[j+1]),
            .lane0_upper    (lane0_edge[j]),
            .lane1_valid    (lane1_valid[j+1]),
            .lane1_kind     (lane1_kind[j+1]),
            .lane1_data     (lane1_data[j+1]),
            .lane1_upper    (lane1_edge[j]),
            .head_valid     (head_valid[j]),
            .head_data      (head_data[j]),
            .head_pop       (head_pop[j])
        );
    end

    // East lane registers

    // The lane outputs come from copies of the last column's lane registers.
    // Placement keeps the copies at the east pins and the column's own
    // registers beside its hit decode, which they feed.
    localparam int LAST = COLUMNS - 1;

    logic [15:0] lane0_out_phi;
    logic [15:0] lane1_out_phi;

    assign lane0_out_phi = lane0_kind[LAST] == 2'd0 ? lane0_lower[LAST] : lane0_data[LAST][41:26];
    assign lane1_out_phi = lane1_kind[LAST] == 2'd0 ? lane1_lower[LAST] : lane1_data[LAST][41:26];

    always_ff @(posedge clk) begin
        if (reset) begin
            lane0_out_valid <= 1'b0;
            lane1_out_valid <= 1'b0;
        end else begin
            lane0_out_valid <= lane0_valid[LAST];
            lane1_out_valid <= lane1_valid[LAST];
        end
    end

    always_ff @(posedge clk) begin
        lane0_out_kind <= lane0_kind[LAST];
        lane0_out_data <= {lane0_out_phi, lane0_data[LAST][25:0]};
        lane1_out_kind <= lane1_kind[LAST];
        lane1_out_data <= {lane1_out_phi, lane1_data[LAST][25:0]};
    end

    // Per-tag word counts

    logic [4:0] tag_count [8];
    logic [7:0] tag_capped;
    logic       count_clear;
    logic [2:0] clear_tag;

    for (genvar tag = 0; tag < 8; tag++) begin : g_capped
        assign tag_capped[tag] = tag_count[tag] >= 5'(CAP);
    end

    // The chain outruns the lanes, so an event's words pass this tile before its
    // EOE reaches our first column. We clear the count four tags ahead instead,
    // on EOE and ABORT alike, so an aborted event still clears its successor's.
    assign count_clear = lane0_valid[1] && (lane0_kind[1] == 2'd1 || lane0_kind[1] == 2'd3);
    assign clear_tag = lane0_data[1][2:0] + 3'd4;

    // Queue arbitration

    logic [2:0] head_tag [COLUMNS];
    logic       head_drop [COLUMNS];
    logic       head_ready [COLUMNS];
    logic       head_win [COLUMNS];
    logic       any_ready;

    for (genvar j = 0; j < COLUMNS; j++) begin : g_head
        assign head_tag[j] = head_data[j][67:65];
        assign head_drop[j] = head_valid[j] && tag_capped[head_tag[j]];
        assign head_ready[j] = head_valid[j] && !tag_capped[head_tag[j]];
    end

    // A head wins when no other ready head is older, or of the same age and
    // further west. In legal traffic the queued tags span at most three events,
    // so exactly one head wins. Should the ages form a ring, the westmost ready
    // head goes.
    always_comb begin
        logic [COLUMNS-1:0] beats_all;
        logic               found;

        for (int i = 0; i < COLUMNS; i++) begin
            beats_all[i] = head_ready[i];
            for (int k = 0; k < COLUMNS; k++) begin
                if (k != i && head_ready[k]) begin
                    if (older(head_tag[k], head_tag[i]) || (!older(head_tag[i], head_tag[k]) && k < i)) begin
                        beats_all[i] = 1'b0;
                    end
                end
            end
        end

        found = 1'b0;
        for (int i = 0; i < COLUMNS; i++) begin
            head_win[i] = beats_all[i] && !found;
            found = found || beats_all[i];
        end

        if (!found) begin
            for (int i = 0; i < COLUMNS; i++) begin
                head_win[i] = head_ready[i] && !found;
                found = found || head_ready[i];
            end
        end
    end

    function automatic logic older(input logic [2:0] first, input logic [2:0] second);
        logic [2:0] distance;

        distance = second - first;
        return distance >= 3'd1 && distance <= 3'd3;
    endfunction

    assign any_ready = head_ready[0] || head_ready[1] || head_ready[2];

    for (genvar j = 0; j < COLUMNS; j++) begin : g_pop
        assign head_pop[j] = head_drop[j] || (head_win[j] && !ro_in_valid);
    end

    // Chain register

    logic        chain_load;
    logic [67:0] chain_word;

    always_comb begin
        chain_word = ro_in_data;
        if (!ro_in_valid) begin
            chain_word = '0;
            for (int j = 0; j < COLUMNS; j++) begin
                chain_word = chain_word | (head_data[j] & {68{head_win[j]}});
            end
        end
    end

    assign chain_load = ro_in_valid || any_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            ro_out_valid <= 1'b0;
        end else begin
            ro_out_valid <= chain_load;
        end
    end

    always_ff @(posedge clk) begin
        ro_out_data <= chain_word;
    end

    // Count enables

    // A winning head is never capped, so a local word needs no cap check here.
    // Decoding each head's tag ahead of the win keeps the chain word's tag out
    // of the count path.
    logic [7:0] count_up;

    always_comb begin
        for (int tag = 0; tag < 8; tag++) begin
            count_up[tag] = 1'b0;
            for (int j = 0; j < COLUMNS; j++) begin
                count_up[tag] = count_up[tag] || (head_win[j] && head_tag[j] == 3'(tag));
            end
            if (ro_in_valid) begin
                count_up[tag] = ro_in_data[67:65] == 3'(tag) && !tag_capped[tag];
            end
        end
    end

    // A word of the cleared tag loaded in the clearing cycle belongs to the event
    // four tags back, so the clear wins.
    for (genvar tag = 0; tag < 8; tag++) begin : g_count
        always_ff @(posedge clk) begin
            if (reset) begin
                tag_count[tag] <= '0;
            end else if (count_clear && clear_tag == 3'(tag)) begin
                tag_count[tag] <= '0;
            end else if (count_up[tag]) begin
                tag_count[tag] <= tag_count[tag] + 5'd1;
            end
        end
    end

endmodule
