// Top registers Q0 and DQ, and window writes for the columns' lanes
module qht_config (
    input  logic        clk,
    input  logic        rst,

    input  logic        cfg_valid0,
    input  logic [63:0] cfg_word0,
    input  logic        cfg_valid1,
    input  logic [63:0] cfg_word1,

    output logic [7:0]  q0,
    output logic [5:0]  dq,
    output logic [4:0]  maxcand,

    output logic        win_valid0,
    output logic [17:0] win_data0,
    output logic        win_valid1,
    output logic [17:0] win_data1
);

    localparam logic [7:0] ADDRESS_Q0 = 8'h00;
    localparam logic [7:0] ADDRESS_DQ = 8'h01;
    localparam logic [7:0] ADDRESS_MAXCAND = 8'h02;

    // Q0 resets to -96
    localparam logic [7:0] RESET_Q0 = 8'hA0;
    localparam logic [5:0] RESET_DQ = 6'd8;
    localparam logic [4:0] RESET_MAXCAND = 5'd16;

    // only the type, target, fields and low data byte matter here
    logic [36:0] unused_word0;
    logic [36:0] unused_word1;

    assign unused_word0 = {cfg_word0[63:62], cfg_word0[42:8]};
    assign unused_word1 = {cfg_word1[63:62], cfg_word1[42:8]};

    // register writes
    logic [1:0] write_q0;
    logic [1:0] write_dq;
    logic [1:0] write_maxcand;

    assign write_q0[0] = cfg_valid0 && !cfg_word0[61] && cfg_word0[55:48] == ADDRESS_Q0;
    assign write_q0[1] = cfg_valid1 && !cfg_word1[61] && cfg_word1[55:48] == ADDRESS_Q0;
    assign write_dq[0] = cfg_valid0 && !cfg_word0[61] && cfg_word0[55:48] == ADDRESS_DQ;
    assign write_dq[1] = cfg_valid1 && !cfg_word1[61] && cfg_word1[55:48] == ADDRESS_DQ;
    assign write_maxcand[0] = cfg_valid0 && !cfg_word0[61] && cfg_word0[55:48] == ADDRESS_MAXCAND;
    assign write_maxcand[1] = cfg_valid1 && !cfg_word1[61] && cfg_word1[55:48] == ADDRESS_MAXCAND;

    // stream 0 wins on one register
    always_ff @(posedge clk) begin
        if (rst) begin
            q0 <= RESET_Q0;
            dq <= RESET_DQ;
            maxcand <= RESET_MAXCAND;
        end else begin
            if (write_q0[0]) begin
                q0 <= cfg_word0[7:0];
            end else if (write_q0[1]) begin
                q0 <= cfg_word1[7:0];
            end
            if (write_dq[0]) begin
                dq <= cfg_word0[5:0];
            end else if (write_dq[1]) begin
                dq <= cfg_word1[5:0];
            end
            if (write_maxcand[0]) begin
                maxcand <= cfg_word0[4:0];
            end else if (write_maxcand[1]) begin
                maxcand <= cfg_word1[4:0];
            end
        end
    end

    // window writes: column, layer, bend_lo and bend_hi lie together in bits 60:43
    assign win_valid0 = cfg_valid0 && cfg_word0[61];
    assign win_data0 = cfg_word0[60:43];
    assign win_valid1 = cfg_valid1 && cfg_word1[61];
    assign win_data1 = cfg_word1[60:43];

endmodule
