// The stub store keeps one SRAM per stream, written as a ring: each accepted stub
// goes to the place after the last one, whatever its event, and the fetch reads it
// back by that place. Every read returns, with its data one cycle later, a flag that
// its place has since been written again.
module qht_stub_store (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // stream 0
    input  logic        wr_en0,
    input  logic [6:0]  wr_addr0,
    input  logic [2:0]  wr_tag0,
    input  logic        wr_first0,
    input  logic [63:0] wr_data0,
    input  logic        rd_en0,
    input  logic [6:0]  rd_addr0,
    input  logic [2:0]  rd_tag0,
    output logic [63:0] rd_data0,
    output logic        rd_stale0,

    // stream 1
    input  logic        wr_en1,
    input  logic [6:0]  wr_addr1,
    input  logic [2:0]  wr_tag1,
    input  logic        wr_first1,
    input  logic [63:0] wr_data1,
    input  logic        rd_en1,
    input  logic [6:0]  rd_addr1,
    input  logic [2:0]  rd_tag1,
    output logic [63:0] rd_data1,
    output logic        rd_stale1,

    // BIST, shared by both SRAMs
    input  logic        bist_sel,
    input  logic        bist_we,
    input  logic [6:0]  bist_waddr,
    input  logic [63:0] bist_wdata,
    input  logic        bist_re,
    input  logic [6:0]  bist_raddr,
    output logic [63:0] bist_rdata0,
    output logic [63:0] bist_rdata1
);

    // Writes wait four cycles in registers before they reach the SRAM, so a
    // stub of a later event lands four cycles after its decode. The fetch
    // deadline counts on those cycles.
    localparam int WRITE_DELAY = 4;

    logic [WRITE_DELAY-1:0] delay_en [2];
    logic [6:0]             delay_addr [2][WRITE_DELAY];
    logic [2:0]             delay_tag [2][WRITE_DELAY];
    logic [WRITE_DELAY-1:0] delay_first [2];
    logic [63:0]            delay_data [2][WRITE_DELAY];
    logic [1:0]             wr_in;
    logic [6:0]             wr_addr_in [2];
    logic [2:0]             wr_tag_in [2];
    logic [1:0]             wr_first_in;
    logic [63:0]            wr_data_in [2];

    assign wr_in = {wr_en1, wr_en0};
    assign wr_addr_in[0] = wr_addr0;
    assign wr_addr_in[1] = wr_addr1;
    assign wr_tag_in[0] = wr_tag0;
    assign wr_tag_in[1] = wr_tag1;
    assign wr_first_in = {wr_first1, wr_first0};
    assign wr_data_in[0] = wr_data0;
    assign wr_data_in[1] = wr_data1;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (rst) begin
                delay_en[s] <= '0;
            end else begin
                delay_en[s] <= {delay_en[s][WRITE_DELAY-2:0], wr_in[s]};
            end
            delay_first[s] <= {delay_first[s][WRITE_DELAY-2:0], wr_first_in[s]};
            delay_addr[s][0] <= wr_addr_in[s];
            delay_tag[s][0] <= wr_tag_in[s];
            delay_data[s][0] <= wr_data_in[s];
            for (int stage = 1; stage < WRITE_DELAY; stage++) begin
                delay_addr[s][stage] <= delay_addr[s][stage-1];
                delay_tag[s][stage] <= delay_tag[s][stage-1];
                delay_data[s][stage] <= delay_data[s][stage-1];
            end
        end
    end

    // memories
    logic [63:0] sram_rdata0;
    logic [63:0] sram_rdata1;

    qht_sram_128x64 u_sram0 (
        .clk(clk),
        .scan_en(scan_en),
        .we(delay_en[0][WRITE_DELAY-1]),
        .waddr(delay_addr[0][WRITE_DELAY-1]),
        .wdata(delay_data[0][WRITE_DELAY-1]),
        .re(rd_en0),
        .raddr(rd_addr0),
        .rdata(sram_rdata0),
        .bist_sel(bist_sel),
        .bist_we(bist_we),
        .bist_waddr(bist_waddr),
        .bist_wdata(bist_wdata),
        .bist_re(bist_re),
        .bist_raddr(bist_raddr)
    );

    qht_sram_128x64 u_sram1 (
        .clk(clk),
        .scan_en(scan_en),
        .we(delay_en[1][WRITE_DELAY-1]),
        .waddr(delay_addr[1][WRITE_DELAY-1]),
        .wdata(delay_data[1][WRITE_DELAY-1]),
        .re(rd_en1),
        .raddr(rd_addr1),
        .rdata(sram_rdata1),
        .bist_sel(bist_sel),
        .bist_we(bist_we),
        .bist_waddr(bist_waddr),
        .bist_wdata(bist_wdata),
        .bist_re(bist_re),
        .bist_raddr(bist_raddr)
    );

    assign rd_data0 = sram_rdata0;
    assign rd_data1 = sram_rdata1;
    assign bist_rdata0 = sram_rdata0;
    assign bist_rdata1 = sram_rdata1;

    // write count and event starts
    logic [1:0] wr_en;
    logic [2:0] wr_tag [2];
    logic [1:0] rd_en;
    logic [6:0] rd_place [2];
    logic [2:0] rd_tag [2];

    assign wr_en = {delay_en[1][WRITE_DELAY-1], delay_en[0][WRITE_DELAY-1]};
    assign wr_tag[0] = delay_tag[0][WRITE_DELAY-1];
    assign wr_tag[1] = delay_tag[1][WRITE_DELAY-1];
    assign rd_en = {rd_en1, rd_en0};
    assign rd_place[0] = rd_addr0;
    assign rd_place[1] = rd_addr1;
    assign rd_tag[0] = rd_tag0;
    assign rd_tag[1] = rd_tag1;

    // Each stream writes its stubs one after another around the SRAM, so a stub
    // is overwritten by the 128th write after it. We count the writes and keep,
    // for every tag, the count at its event's first stub, which decode marks.
    logic [8:0] written [2];
    logic [7:0] started [2];
    logic [8:0] start [2][8];
    logic [1:0] new_event;

    assign new_event[0] = wr_en[0] && delay_first[0][WRITE_DELAY-1];
    assign new_event[1] = wr_en[1] && delay_first[1][WRITE_DELAY-1];

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (rst) begin
                written[s] <= '0;
                started[s] <= '0;
            end else if (wr_en[s]) begin
                written[s] <= written[s] + 9'd1;
                if (new_event[s]) begin
                    started[s][wr_tag[s]] <= 1'b1;
                end
            end
            if (new_event[s]) begin
                start[s][wr_tag[s]] <= written[s];
            end
        end
    end

    // Staleness is judged in the read cycle and counts a write in that same
    // cycle. A stub that is the k-th of its event is fresh until 128 + k + 1
    // writes have followed the event's first. A tag with no event since reset
    // is stale, because the data belongs to no event.
    logic [1:0] stale_next;
    logic [1:0] stale;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            logic [8:0] first;
            logic [6:0] offset;
            logic [8:0] since;

            first = start[s][rd_tag[s]];
            offset = rd_place[s] - first[6:0];
            since = written[s] + 9'(wr_en[s]) - first;
            stale_next[s] = !started[s][rd_tag[s]] || since - 9'(offset) > 9'd128;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stale <= 2'b00;
        end else begin
            stale <= stale_next & rd_en;
        end
    end

    assign rd_stale0 = stale[0];
    assign rd_stale1 = stale[1];

endmodule
