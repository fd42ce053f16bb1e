// Lane prep turns each stub into its lane word: phi at column 0's lower curvature
// edge plus one column step, and the step itself. Phi is first scaled by NPHI / 32
// so that the sector spans exactly NPHI cells of 512 units. For a word that leaves the barrier
// in cycle b we take the products from the FIFO head in cycle b, sum the lane phi in
// cycle b+1, and the injection register drives tile 0's lanes in cycle b+2. Q0 and DQ
// are sampled with the products, so a register write counts from the next word on.
module qht_lane_prep (
    input  logic        clk,
    input  logic        rst,

    input  logic [7:0]  q0,
    input  logic [5:0]  dq,

    // stream 0 items
    input  logic        item_valid0,
    input  logic [1:0]  item_kind0,
    input  logic [13:0] item_phi0,
    input  logic [9:0]  item_r0,
    input  logic [2:0]  item_layer0,
    input  logic [4:0]  item_bend0,
    input  logic [7:0]  item_address0,
    input  logic [2:0]  item_tag0,
    input  logic        win_valid0,
    input  logic [17:0] win_data0,

    // stream 1 items
    input  logic        item_valid1,
    input  logic [1:0]  item_kind1,
    input  logic [13:0] item_phi1,
    input  logic [9:0]  item_r1,
    input  logic [2:0]  item_layer1,
    input  logic [4:0]  item_bend1,
    input  logic [7:0]  item_address1,
    input  logic [2:0]  item_tag1,
    input  logic        win_valid1,
    input  logic [17:0] win_data1,

    // lanes into tile 0
    output logic        lane0_valid,
    output logic [1:0]  lane0_kind,
    output logic [41:0] lane0_data,
    output logic        lane1_valid,
    output logic [1:0]  lane1_kind,
    output logic [41:0] lane1_data
);

    localparam logic [1:0] KIND_STUB = 2'd0;
    localparam logic [1:0] KIND_WINDOW = 2'd2;

    // streams as arrays
    logic [1:0]  in_valid;
    logic [1:0]  in_kind [2];
    logic [13:0] in_phi [2];
    logic [9:0]  in_r [2];
    logic [17:0] in_low [2];
    logic [1:0]  in_window;

    always_comb begin
        in_valid = {item_valid1, item_valid0};
        in_window = {win_valid1, win_valid0};
        in_kind[0] = item_kind0;
        in_kind[1] = item_kind1;
        in_phi[0] = item_phi0;
        in_phi[1] = item_phi1;
        in_r[0] = item_r0;
        in_r[1] = item_r1;

        // low data bits: EOE and ABORT carry only their tag
        if (win_valid0) begin
            in_low[0] = win_data0;
        end else if (item_kind0 == KIND_STUB) begin
            in_low[0] = {2'd0, item_layer0, item_bend0, item_address0};
        end else begin
            in_low[0] = {15'd0, item_tag0};
        end
        if (win_valid1) begin
            in_low[1] = win_data1;
        end else if (item_kind1 == KIND_STUB) begin
            in_low[1] = {2'd0, item_layer1, item_bend1, item_address1};
        end else begin
            in_low[1] = {15'd0, item_tag1};
        end
    end

    // first stage: products, r * Q0 in two halves of Q0 to keep the stage short
    logic [1:0]         prep_valid;
    logic [1:0]         prep_kind [2];
    logic [14:0]        prep_phi [2];
    logic signed [14:0] prep_edge_high [2];
    logic [13:0]        prep_edge_low [2];
    logic [15:0]        prep_step [2];
    logic [17:0]        prep_low [2];

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (rst) begin
                prep_valid[s] <= 1'b0;
            end else begin
                prep_valid[s] <= in_valid[s] || in_window[s];
            end
            prep_kind[s] <= in_window[s] ? KIND_WINDOW : in_kind[s];
            prep_phi[s] <= 15'((20'(in_phi[s]) * 20'(qht_pkg::NPHI)) >> 5);
            prep_edge_high[s] <= $signed({1'b0, in_r[s]}) * $signed(q0[7:4]);
            prep_edge_low[s] <= in_r[s] * q0[3:0];
            prep_step[s] <= in_r[s] * dq;
            prep_low[s] <= in_low[s];
        end
    end

    // second stage: lane phi
    logic [41:0] lane_data_next [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            logic [15:0] phi;
            /* verilator lint_off UNUSEDSIGNAL */
            logic [18:0] edge_product;
            /* verilator lint_on UNUSEDSIGNAL */
            logic [15:0] edge_offset;
            logic [15:0] step;

            phi = {1'd0, prep_phi[s]};
            edge_product = {prep_edge_high[s], 4'd0} + {{5{1'b0}}, prep_edge_low[s]};

            // floor(r * Q0 / 64) as an arithmetic shift
            edge_offset = {{3{edge_product[18]}}, edge_product[18:6]};
            step = {6'd0, prep_step[s][15:6]};

            if (!prep_valid[s]) begin
                lane_data_next[s] = 42'd0;
            end else if (prep_kind[s] == KIND_STUB) begin
                lane_data_next[s] = {phi - edge_offset + step, step[9:0], prep_low[s][15:0]};
            end else begin
                lane_data_next[s] = {24'd0, prep_low[s]};
            end
        end
    end

    // injection registers
    always_ff @(posedge clk) begin
        if (rst) begin
            lane0_valid <= 1'b0;
            lane0_kind <= KIND_STUB;
            lane0_data <= 42'd0;
            lane1_valid <= 1'b0;
            lane1_kind <= KIND_STUB;
            lane1_data <= 42'd0;
        end else begin
            lane0_valid <= prep_valid[0];
            lane0_kind <= prep_valid[0] ? prep_kind[0] : KIND_STUB;
            lane0_data <= lane_data_next[0];
            lane1_valid <= prep_valid[1];
            lane1_kind <= prep_valid[1] ? prep_kind[1] : KIND_STUB;
            lane1_data <= lane_data_next[1];
        end
    end

endmodule
