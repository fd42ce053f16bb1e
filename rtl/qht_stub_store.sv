// The stub store keeps one SRAM per stream, two events deep: stubs are written at
// {tag[0], index} and read back by the fetch. An event writes its half from index 0
// up, so for each half we keep the tag of the newest event written there, how far it
// has come, and the tag of the event before it. Every read returns, with its data one
// cycle later, a flag that its entry now belongs to another event.
module qht_stub_store (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // stream 0
    input  logic        wr_en0,
    input  logic [6:0]  wr_addr0,
    input  logic [2:0]  wr_tag0,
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

    // memories
    logic [63:0] sram_rdata0;
    logic [63:0] sram_rdata1;

    qht_sram_128x64 u_sram0 (
        .clk(clk),
        .scan_en(scan_en),
        .we(wr_en0),
        .waddr(wr_addr0),
        .wdata(wr_data0),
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
        .we(wr_en1),
        .waddr(wr_addr1),
        .wdata(wr_data1),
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

    // owner of each half
    logic [1:0] wr_en;
    logic [1:0] wr_half;
    logic [5:0] wr_index [2];
    logic [2:0] wr_tag [2];
    logic [1:0] rd_en;
    logic [1:0] rd_half;
    logic [5:0] rd_index [2];
    logic [2:0] rd_tag [2];

    assign wr_en = {wr_en1, wr_en0};
    assign wr_half = {wr_addr1[6], wr_addr0[6]};
    assign wr_index[0] = wr_addr0[5:0];
    assign wr_index[1] = wr_addr1[5:0];
    assign wr_tag[0] = wr_tag0;
    assign wr_tag[1] = wr_tag1;
    assign rd_en = {rd_en1, rd_en0};
    assign rd_half = {rd_addr1[6], rd_addr0[6]};
    assign rd_index[0] = rd_addr0[5:0];
    assign rd_index[1] = rd_addr1[5:0];
    assign rd_tag[0] = rd_tag0;
    assign rd_tag[1] = rd_tag1;

    logic [1:0] half_written [2];
    logic [2:0] half_tag [2][2];
    logic [6:0] half_count [2][2];
    logic [1:0] earlier_written [2];
    logic [2:0] earlier_tag [2][2];

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (rst) begin
                half_written[s] <= 2'b00;
                earlier_written[s] <= 2'b00;
            end else if (wr_en[s]) begin
                half_written[s][wr_half[s]] <= 1'b1;
                if (!half_written[s][wr_half[s]] || half_tag[s][wr_half[s]] != wr_tag[s]) begin
                    earlier_written[s][wr_half[s]] <= half_written[s][wr_half[s]];
                end
            end
            if (wr_en[s]) begin
                half_tag[s][wr_half[s]] <= wr_tag[s];
                half_count[s][wr_half[s]] <= 7'(wr_index[s]) + 7'd1;
                if (half_tag[s][wr_half[s]] != wr_tag[s]) begin
                    earlier_tag[s][wr_half[s]] <= half_tag[s][wr_half[s]];
                end
            end
        end
    end

    // Staleness is judged in the read cycle, against a write in that same cycle
    // when it lands on the half being read. A read of the event before the newest
    // one is fresh above the entries that the newest has written so far. A half
    // not written since reset is stale, because its data belongs to no event.
    logic [1:0] stale_next;
    logic [1:0] stale;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            logic       written;
            logic [2:0] owner;
            logic [6:0] count;
            logic       earlier_valid;
            logic [2:0] earlier;

            written = half_written[s][rd_half[s]];
            owner = half_tag[s][rd_half[s]];
            count = half_count[s][rd_half[s]];
            earlier_valid = earlier_written[s][rd_half[s]];
            earlier = earlier_tag[s][rd_half[s]];
            if (wr_en[s] && wr_half[s] == rd_half[s]) begin
                if (!written || owner != wr_tag[s]) begin
                    earlier_valid = written;
                    earlier = owner;
                end
                written = 1'b1;
                owner = wr_tag[s];
                count = 7'(wr_index[s]) + 7'd1;
            end
            stale_next[s] = !(written && (owner == rd_tag[s]
                || (earlier_valid && earlier == rd_tag[s] && 7'(rd_index[s]) >= count)));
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
