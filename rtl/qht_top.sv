// Quamash-HT top: input and output units, test logic and the row of eight tiles
module qht_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out,

    input  logic         stub0_valid,
    input  logic [63:0]  stub0_data,
    input  logic         stub1_valid,
    input  logic [63:0]  stub1_data,
    output logic         stub_ready,

    output logic         cand0_valid,
    output logic [63:0]  cand0_data,
    input  logic         cand0_credit,
    output logic         cand0_ready,
    output logic         cand1_valid,
    output logic [63:0]  cand1_data,
    input  logic         cand1_credit,
    output logic         cand1_ready,

    input  logic [287:0] thru_in,
    output logic [287:0] thru_out,

    input  logic         tck,
    input  logic         tms,
    input  logic         tdi,
    input  logic         trst_n,
    output logic         tdo
);

    // core clock and resets
    logic clk_core;
    logic rst;
    logic rst_tiles;

    qht_clock_mux u_clock_mux (
        .clk(clk),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .clk_out(clk_core)
    );

    qht_reset_sync u_reset_sync (
        .clk(clk_core),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst(rst),
        .rst_tiles(rst_tiles)
    );

    // BIST port shared by the four SRAMs
    logic        bist_active;
    logic        bist_we;
    logic [6:0]  bist_waddr;
    logic [63:0] bist_wdata;
    logic        bist_re;
    logic [6:0]  bist_raddr;
    logic [63:0] bist_rdata_store0;
    logic [63:0] bist_rdata_store1;
    logic [63:0] bist_rdata_fifo0;
    logic [63:0] bist_rdata_fifo1;

    // status increments
    logic       inc_stubs0;
    logic       inc_stubs1;
    logic       inc_perr0;
    logic       inc_perr1;
    logic       inc_events;
    logic       inc_aborts;
    logic [1:0] inc_discards;
    logic       inc_cand_in;
    logic [4:0] inc_cand_lost;
    logic       inc_cap_drop;
    logic       inc_stale;
    logic [1:0] inc_cand_out;

    // link to the stub store
    logic        wr_en0;
    logic [6:0]  wr_addr0;
    logic [2:0]  wr_tag0;
    logic        wr_first0;
    logic [63:0] wr_data0;
    logic        wr_en1;
    logic [6:0]  wr_addr1;
    logic [2:0]  wr_tag1;
    logic        wr_first1;
    logic [63:0] wr_data1;

    // barrier output items
    logic        item_valid0;
    logic [1:0]  item_kind0;
    logic [13:0] item_phi0;
    logic [9:0]  item_r0;
    logic [2:0]  item_layer0;
    logic [4:0]  item_bend0;
    logic [7:0]  item_address0;
    logic [2:0]  item_tag0;
    logic        cfg_valid0;
    logic [63:0] cfg_word0;
    logic        item_valid1;
    logic [1:0]  item_kind1;
    logic [13:0] item_phi1;
    logic [9:0]  item_r1;
    logic [2:0]  item_layer1;
    logic [4:0]  item_bend1;
    logic [7:0]  item_address1;
    logic [2:0]  item_tag1;
    logic        cfg_valid1;
    logic [63:0] cfg_word1;

    logic       rel_valid;
    logic [7:0] rel_event;

    qht_link_rx u_link_rx (
        .clk(clk_core),
        .rst(rst),
        .scan_en(scan_en),
        .bist_active(bist_active),
        .stub0_valid(stub0_valid),
        .stub0_data(stub0_data),
        .stub1_valid(stub1_valid),
        .stub1_data(stub1_data),
        .stub_ready(stub_ready),
        .wr_en0(wr_en0),
        .wr_addr0(wr_addr0),
        .wr_tag0(wr_tag0),
        .wr_first0(wr_first0),
        .wr_data0(wr_data0),
        .wr_en1(wr_en1),
        .wr_addr1(wr_addr1),
        .wr_tag1(wr_tag1),
        .wr_first1(wr_first1),
        .wr_data1(wr_data1),
        .item_valid0(item_valid0),
        .item_kind0(item_kind0),
        .item_phi0(item_phi0),
        .item_r0(item_r0),
        .item_layer0(item_layer0),
        .item_bend0(item_bend0),
        .item_address0(item_address0),
        .item_tag0(item_tag0),
        .cfg_valid0(cfg_valid0),
        .cfg_word0(cfg_word0),
        .item_valid1(item_valid1),
        .item_kind1(item_kind1),
        .item_phi1(item_phi1),
        .item_r1(item_r1),
        .item_layer1(item_layer1),
        .item_bend1(item_bend1),
        .item_address1(item_address1),
        .item_tag1(item_tag1),
        .cfg_valid1(cfg_valid1),
        .cfg_word1(cfg_word1),
        .rel_valid(rel_valid),
        .rel_event(rel_event),
        .inc_stubs0(inc_stubs0),
        .inc_stubs1(inc_stubs1),
        .inc_perr0(inc_perr0),
        .inc_perr1(inc_perr1),
        .inc_events(inc_events),
        .inc_aborts(inc_aborts),
        .inc_discards(inc_discards)
    );

    // configuration registers and window writes
    logic [7:0]  q0;
    logic [5:0]  dq;
    logic [4:0]  maxcand;
    logic        win_valid0;
    logic [17:0] win_data0;
    logic        win_valid1;
    logic [17:0] win_data1;

    qht_config u_config (
        .clk(clk_core),
        .rst(rst),
        .cfg_valid0(cfg_valid0),
        .cfg_word0(cfg_word0),
        .cfg_valid1(cfg_valid1),
        .cfg_word1(cfg_word1),
        .q0(q0),
        .dq(dq),
        .maxcand(maxcand),
        .win_valid0(win_valid0),
        .win_data0(win_data0),
        .win_valid1(win_valid1),
        .win_data1(win_data1)
    );

    // lanes, index t is the input of tile t
    logic        lane0_valid [9];
    logic [1:0]  lane0_kind [9];
    logic [41:0] lane0_data [9];
    logic        lane1_valid [9];
    logic [1:0]  lane1_kind [9];
    logic [41:0] lane1_data [9];

    qht_lane_prep u_lane_prep (
        .clk(clk_core),
        .rst(rst),
        .q0(q0),
        .dq(dq),
        .item_valid0(item_valid0),
        .item_kind0(item_kind0),
        .item_phi0(item_phi0),
        .item_r0(item_r0),
        .item_layer0(item_layer0),
        .item_bend0(item_bend0),
        .item_address0(item_address0),
        .item_tag0(item_tag0),
        .win_valid0(win_valid0),
        .win_data0(win_data0),
        .item_valid1(item_valid1),
        .item_kind1(item_kind1),
        .item_phi1(item_phi1),
        .item_r1(item_r1),
        .item_layer1(item_layer1),
        .item_bend1(item_bend1),
        .item_address1(item_address1),
        .item_tag1(item_tag1),
        .win_valid1(win_valid1),
        .win_data1(win_data1),
        .lane0_valid(lane0_valid[0]),
        .lane0_kind(lane0_kind[0]),
        .lane0_data(lane0_data[0]),
        .lane1_valid(lane1_valid[0]),
        .lane1_kind(lane1_kind[0]),
        .lane1_data(lane1_data[0])
    );

    // stub store
    logic        rd_en0;
    logic [6:0]  rd_addr0;
    logic [2:0]  rd_tag0;
    logic [63:0] rd_data0;
    logic        rd_stale0;
    logic        rd_en1;
    logic [6:0]  rd_addr1;
    logic [2:0]  rd_tag1;
    logic [63:0] rd_data1;
    logic        rd_stale1;

    qht_stub_store u_stub_store (
        .clk(clk_core),
        .rst(rst),
        .scan_en(scan_en),
        .wr_en0(wr_en0),
        .wr_addr0(wr_addr0),
        .wr_tag0(wr_tag0),
        .wr_first0(wr_first0),
        .wr_data0(wr_data0),
        .rd_en0(rd_en0),
        .rd_addr0(rd_addr0),
        .rd_tag0(rd_tag0),
        .rd_data0(rd_data0),
        .rd_stale0(rd_stale0),
        .wr_en1(wr_en1),
        .wr_addr1(wr_addr1),
        .wr_tag1(wr_tag1),
        .wr_first1(wr_first1),
        .wr_data1(wr_data1),
        .rd_en1(rd_en1),
        .rd_addr1(rd_addr1),
        .rd_tag1(rd_tag1),
        .rd_data1(rd_data1),
        .rd_stale1(rd_stale1),
        .bist_sel(bist_active),
        .bist_we(bist_we),
        .bist_waddr(bist_waddr),
        .bist_wdata(bist_wdata),
        .bist_re(bist_re),
        .bist_raddr(bist_raddr),
        .bist_rdata0(bist_rdata_store0),
        .bist_rdata1(bist_rdata_store1)
    );

    // readout chain, index t is the input of tile t
    logic        ro_valid [9];
    logic [67:0] ro_data [9];

    assign ro_valid[0] = 1'b0;
    assign ro_data[0] = '0;

    // candidate buffer and fetch
    logic        pref_valid;
    logic        pref_store;
    logic        offer_take;
    logic        offer_valid;
    logic        offer_bank;
    logic [7:0]  offer_event;
    logic [2:0]  offer_tag;
    logic [4:0]  offer_column;
    logic [5:0]  offer_phi;
    logic [5:0]  offer_mask;
    logic [47:0] offer_address;
    logic [2:0]  offer_reads0;
    logic [2:0]  offer_reads1;
    logic        offer_major;
    logic        older_bank;
    logic [1:0]  bank_clear;

    qht_readout u_readout (
        .clk(clk_core),
        .rst(rst),
        .rst_return(rst_tiles),
        .ro_valid(ro_valid[8]),
        .ro_data(ro_data[8]),
        .rel_valid(rel_valid),
        .rel_event(rel_event),
        .maxcand(maxcand),
        .pref_valid(pref_valid),
        .pref_store(pref_store),
        .offer_take(offer_take),
        .offer_valid(offer_valid),
        .offer_bank(offer_bank),
        .offer_event(offer_event),
        .offer_tag(offer_tag),
        .offer_column(offer_column),
        .offer_phi(offer_phi),
        .offer_mask(offer_mask),
        .offer_address(offer_address),
        .offer_reads0(offer_reads0),
        .offer_reads1(offer_reads1),
        .offer_major(offer_major),
        .older_bank(older_bank),
        .bank_clear(bank_clear),
        .inc_cand_in(inc_cand_in),
        .inc_cand_lost(inc_cand_lost)
    );

    logic [7:0]  fifo0_free;
    logic        fifo0_wr_en;
    logic [6:0]  fifo0_wr_addr;
    logic [63:0] fifo0_wr_data;
    logic        fifo0_reserve;
    logic [2:0]  fifo0_reserve_words;
    logic        fifo0_commit;
    logic        fifo0_discard;
    logic [2:0]  fifo0_done_words;
    logic [7:0]  fifo1_free;
    logic        fifo1_wr_en;
    logic [6:0]  fifo1_wr_addr;
    logic [63:0] fifo1_wr_data;
    logic        fifo1_reserve;
    logic [2:0]  fifo1_reserve_words;
    logic        fifo1_commit;
    logic        fifo1_discard;
    logic [2:0]  fifo1_done_words;

    qht_fetch u_fetch (
        .clk(clk_core),
        .rst(rst),
        .offer_valid(offer_valid),
        .offer_bank(offer_bank),
        .offer_event(offer_event),
        .offer_tag(offer_tag),
        .offer_column(offer_column),
        .offer_phi(offer_phi),
        .offer_mask(offer_mask),
        .offer_address(offer_address),
        .offer_reads0(offer_reads0),
        .offer_reads1(offer_reads1),
        .offer_major(offer_major),
        .older_bank(older_bank),
        .bank_clear(bank_clear),
        .offer_take(offer_take),
        .pref_valid(pref_valid),
        .pref_store(pref_store),
        .rd_en0(rd_en0),
        .rd_addr0(rd_addr0),
        .rd_tag0(rd_tag0),
        .rd_data0(rd_data0),
        .rd_stale0(rd_stale0),
        .rd_en1(rd_en1),
        .rd_addr1(rd_addr1),
        .rd_tag1(rd_tag1),
        .rd_data1(rd_data1),
        .rd_stale1(rd_stale1),
        .fifo0_free(fifo0_free),
        .fifo0_wr_en(fifo0_wr_en),
        .fifo0_wr_addr(fifo0_wr_addr),
        .fifo0_wr_data(fifo0_wr_data),
        .fifo0_reserve(fifo0_reserve),
        .fifo0_reserve_words(fifo0_reserve_words),
        .fifo0_commit(fifo0_commit),
        .fifo0_discard(fifo0_discard),
        .fifo0_done_words(fifo0_done_words),
        .fifo1_free(fifo1_free),
        .fifo1_wr_en(fifo1_wr_en),
        .fifo1_wr_addr(fifo1_wr_addr),
        .fifo1_wr_data(fifo1_wr_data),
        .fifo1_reserve(fifo1_reserve),
        .fifo1_reserve_words(fifo1_reserve_words),
        .fifo1_commit(fifo1_commit),
        .fifo1_discard(fifo1_discard),
        .fifo1_done_words(fifo1_done_words),
        .inc_cap_drop(inc_cap_drop),
        .inc_stale(inc_stale),
        .inc_cand_out(inc_cand_out)
    );

    // output streams
    qht_out_stream u_out_stream_0 (
        .clk(clk_core),
        .rst(rst),
        .scan_en(scan_en),
        .bist_active(bist_active),
        .wr_en(fifo0_wr_en),
        .wr_addr(fifo0_wr_addr),
        .wr_data(fifo0_wr_data),
        .reserve(fifo0_reserve),
        .reserve_words(fifo0_reserve_words),
        .commit(fifo0_commit),
        .discard(fifo0_discard),
        .done_words(fifo0_done_words),
        .free_words(fifo0_free),
        .bist_sel(bist_active),
        .bist_we(bist_we),
        .bist_waddr(bist_waddr),
        .bist_wdata(bist_wdata),
        .bist_re(bist_re),
        .bist_raddr(bist_raddr),
        .bist_rdata(bist_rdata_fifo0),
        .cand_valid(cand0_valid),
        .cand_data(cand0_data),
        .cand_credit(cand0_credit),
        .cand_ready(cand0_ready)
    );

    qht_out_stream u_out_stream_1 (
        .clk(clk_core),
        .rst(rst),
        .scan_en(scan_en),
        .bist_active(bist_active),
        .wr_en(fifo1_wr_en),
        .wr_addr(fifo1_wr_addr),
        .wr_data(fifo1_wr_data),
        .reserve(fifo1_reserve),
        .reserve_words(fifo1_reserve_words),
        .commit(fifo1_commit),
        .discard(fifo1_discard),
        .done_words(fifo1_done_words),
        .free_words(fifo1_free),
        .bist_sel(bist_active),
        .bist_we(bist_we),
        .bist_waddr(bist_waddr),
        .bist_wdata(bist_wdata),
        .bist_re(bist_re),
        .bist_raddr(bist_raddr),
        .bist_rdata(bist_rdata_fifo1),
        .cand_valid(cand1_valid),
        .cand_data(cand1_data),
        .cand_credit(cand1_credit),
        .cand_ready(cand1_ready)
    );

    // memory BIST
    logic       bist_req;
    logic       bist_ack;
    logic       bist_done;
    logic       bist_pass;
    logic [3:0] bist_fail;

    qht_mbist u_mbist (
        .clk(clk_core),
        .rst(rst),
        .start_req(bist_req),
        .start_ack(bist_ack),
        .bist_active(bist_active),
        .bist_we(bist_we),
        .bist_waddr(bist_waddr),
        .bist_wdata(bist_wdata),
        .bist_re(bist_re),
        .bist_raddr(bist_raddr),
        .bist_rdata0(bist_rdata_store0),
        .bist_rdata1(bist_rdata_store1),
        .bist_rdata2(bist_rdata_fifo0),
        .bist_rdata3(bist_rdata_fifo1),
        .done(bist_done),
        .pass(bist_pass),
        .fail(bist_fail)
    );

    // status counters
    logic         status_req;
    logic         status_ack;
    logic [191:0] status_snapshot;

    qht_status u_status (
        .clk(clk_core),
        .rst(rst),
        .inc_stubs0(inc_stubs0),
        .inc_stubs1(inc_stubs1),
        .inc_perr0(inc_perr0),
        .inc_perr1(inc_perr1),
        .inc_events(inc_events),
        .inc_aborts(inc_aborts),
        .inc_discards(inc_discards),
        .inc_cand_in(inc_cand_in),
        .inc_cand_lost(inc_cand_lost),
        .inc_cap_drop(inc_cap_drop),
        .inc_stale(inc_stale),
        .inc_cand_out(inc_cand_out),
        .snapshot_req(status_req),
        .snapshot_ack(status_ack),
        .snapshot(status_snapshot)
    );

    // TAP
    qht_tap u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .bist_req(bist_req),
        .bist_ack(bist_ack),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_fail(bist_fail),
        .status_req(status_req),
        .status_ack(status_ack),
        .status_snapshot(status_snapshot)
    );

    // tile row, index t is the input of tile t
    logic [287:0] thru [9];
    logic [31:0]  scan [9];

    assign thru[0] = thru_in;
    assign thru_out = thru[8];

    // The layout's stitching puts the top's own segments ahead of scan[0].
    assign scan[0] = scan_in;
    assign scan_out = scan[8];

    qht_tile u_tile_0 (
        .lane0_in_valid(lane0_valid[0]),
        .lane0_in_kind(lane0_kind[0]),
        .lane0_in_data(lane0_data[0]),
        .lane1_in_valid(lane1_valid[0]),
        .lane1_in_kind(lane1_kind[0]),
        .lane1_in_data(lane1_data[0]),
        .ro_in_valid(ro_valid[0]),
        .ro_in_data(ro_data[0]),
        .thru_in(thru[0]),
        .scan_in(scan[0]),
        .lane0_out_valid(lane0_valid[1]),
        .lane0_out_kind(lane0_kind[1]),
        .lane0_out_data(lane0_data[1]),
        .lane1_out_valid(lane1_valid[1]),
        .lane1_out_kind(lane1_kind[1]),
        .lane1_out_data(lane1_data[1]),
        .ro_out_valid(ro_valid[1]),
        .ro_out_data(ro_data[1]),
        .thru_out(thru[1]),
        .scan_out(scan[1]),
        .clk(clk_core),
        .rst(rst_tiles),
        .scan_en(scan_en),
        .tile_id(3'd0)
    );

    qht_tile u_tile_1 (
        .lane0_in_valid(lane0_valid[1]),
        .lane0_in_kind(lane0_kind[1]),
        .lane0_in_data(lane0_data[1]),
        .lane1_in_valid(lane1_valid[1]),
        .lane1_in_kind(lane1_kind[1]),
        .lane1_in_data(lane1_data[1]),
        .ro_in_valid(ro_valid[1]),
        .ro_in_data(ro_data[1]),
        .thru_in(thru[1]),
        .scan_in(scan[1]),
        .lane0_out_valid(lane0_valid[2]),
        .lane0_out_kind(lane0_kind[2]),
        .lane0_out_data(lane0_data[2]),
        .lane1_out_valid(lane1_valid[2]),
        .lane1_out_kind(lane1_kind[2]),
        .lane1_out_data(lane1_data[2]),
        .ro_out_valid(ro_valid[2]),
        .ro_out_data(ro_data[2]),
        .thru_out(thru[2]),
        .scan_out(scan[2]),
        .clk(clk_core),
        .rst(rst_tiles),
        .scan_en(scan_en),
        .tile_id(3'd1)
    );

    qht_tile u_tile_2 (
        .lane0_in_valid(lane0_valid[2]),
        .lane0_in_kind(lane0_kind[2]),
        .lane0_in_data(lane0_data[2]),
        .lane1_in_valid(lane1_valid[2]),
        .lane1_in_kind(lane1_kind[2]),
        .lane1_in_data(lane1_data[2]),
        .ro_in_valid(ro_valid[2]),
        .ro_in_data(ro_data[2]),
        .thru_in(thru[2]),
        .scan_in(scan[2]),
        .lane0_out_valid(lane0_valid[3]),
        .lane0_out_kind(lane0_kind[3]),
        .lane0_out_data(lane0_data[3]),
        .lane1_out_valid(lane1_valid[3]),
        .lane1_out_kind(lane1_kind[3]),
        .lane1_out_data(lane1_data[3]),
        .ro_out_valid(ro_valid[3]),
        .ro_out_data(ro_data[3]),
        .thru_out(thru[3]),
        .scan_out(scan[3]),
        .clk(clk_core),
        .rst(rst_tiles),
        .scan_en(scan_en),
        .tile_id(3'd2)
    );

    qht_tile u_tile_3 (
        .lane0_in_valid(lane0_valid[3]),
        .lane0_in_kind(lane0_kind[3]),
        .lane0_in_data(lane0_data[3]),
        .lane1_in_valid(lane1_valid[3]),
        .lane1_in_kind(lane1_kind[3]),
        .lane1_in_data(lane1_data[3]),
        .ro_in_valid(ro_valid[3]),
        .ro_in_data(ro_data[3]),
        .thru_in(thru[3]),
        .scan_in(scan[3]),
        .lane0_out_valid(lane0_valid[4]),
        .lane0_out_kind(lane0_kind[4]),
        .lane0_out_data(lane0_data[4]),
        .lane1_out_valid(lane1_valid[4]),
        .lane1_out_kind(lane1_kind[4]),
        .lane1_out_data(lane1_data[4]),
        .ro_out_valid(ro_valid[4]),
        .ro_out_data(ro_data[4]),
        .thru_out(thru[4]),
        .scan_out(scan[4]),
        .clk(clk_core),
        .rst(rst_tiles),
        .scan_en(scan_en),
        .tile_id(3'd3)
    );

    qht_tile u_tile_4 (
        .lane0_in_valid(lane0_valid[4]),
        .lane0_in_kind(lane0_kind[4]),
        .lane0_in_data(lane0_data[4]),
        .lane1_in_valid(lane1_valid[4]),
        .lane1_in_kind(lane1_kind[4]),
        .lane1_in_data(lane1_data[4]),
        .ro_in_valid(ro_valid[4]),
        .ro_in_data(ro_data[4]),
        .thru_in(thru[4]),
        .scan_in(scan[4]),
        .lane0_out_valid(lane0_valid[5]),
        .lane0_out_kind(lane0_kind[5]),
        .lane0_out_data(lane0_data[5]),
        .lane1_out_valid(lane1_valid[5]),
        .lane1_out_kind(lane1_kind[5]),
        .lane1_out_data(lane1_data[5]),
        .ro_out_valid(ro_valid[5]),
        .ro_out_data(ro_data[5]),
        .thru_out(thru[5]),
        .scan_out(scan[5]),
        .clk(clk_core),
        .rst(rst_tiles),
        .scan_en(scan_en),
        .tile_id(3'd4)
    );

    qht_tile u_tile_5 (
        .lane0_in_valid(lane0_valid[5]),
        .lane0_in_kind(lane0_kind[5]),
        .lane0_in_data(lane0_data[5]),
        .lane1_in_valid(lane1_valid[5]),
        .lane1_in_kind(lane1_kind[5]),
        .lane1_in_data(lane1_data[5]),
        .ro_in_valid(ro_valid[5]),
        .ro_in_data(ro_data[5]),
        .thru_in(thru[5]),
        .scan_in(scan[5]),
        .lane0_out_valid(lane0_valid[6]),
        .lane0_out_kind(lane0_kind[6]),
        .lane0_out_data(lane0_data[6]),
        .lane1_out_valid(lane1_valid[6]),
        .lane1_out_kind(lane1_kind[6]),
        .lane1_out_data(lane1_data[6]),
        .ro_out_valid(ro_valid[6]),
        .ro_out_data(ro_data[6]),
        .thru_out(thru[6]),
        .scan_out(scan[6]),
        .clk(clk_core),
        .rst(rst_tiles),
        .scan_en(scan_en),
        .tile_id(3'd5)
    );

    qht_tile u_tile_6 (
        .lane0_in_valid(lane0_valid[6]),
        .lane0_in_kind(lane0_kind[6]),
        .lane0_in_data(lane0_data[6]),
        .lane1_in_valid(lane1_valid[6]),
        .lane1_in_kind(lane1_kind[6]),
        .lane1_in_data(lane1_data[6]),
        .ro_in_valid(ro_valid[6]),
        .ro_in_data(ro_data[6]),
        .thru_in(thru[6]),
        .scan_in(scan[6]),
        .lane0_out_valid(lane0_valid[7]),
        .lane0_out_kind(lane0_kind[7]),
        .lane0_out_data(lane0_data[7]),
        .lane1_out_valid(lane1_valid[7]),
        .lane1_out_kind(lane1_kind[7]),
        .lane1_out_data(lane1_data[7]),
        .ro_out_valid(ro_valid[7]),
        .ro_out_data(ro_data[7]),
        .thru_out(thru[7]),
        .scan_out(scan[7]),
        .clk(clk_core),
        .rst(rst_tiles),
        .scan_en(scan_en),
        .tile_id(3'd6)
    );

    qht_tile u_tile_7 (
        .lane0_in_valid(lane0_valid[7]),
        .lane0_in_kind(lane0_kind[7]),
        .lane0_in_data(lane0_data[7]),
        .lane1_in_valid(lane1_valid[7]),
        .lane1_in_kind(lane1_kind[7]),
        .lane1_in_data(lane1_data[7]),
        .ro_in_valid(ro_valid[7]),
        .ro_in_data(ro_data[7]),
        .thru_in(thru[7]),
        .scan_in(scan[7]),
        .lane0_out_valid(lane0_valid[8]),
        .lane0_out_kind(lane0_kind[8]),
        .lane0_out_data(lane0_data[8]),
        .lane1_out_valid(lane1_valid[8]),
        .lane1_out_kind(lane1_kind[8]),
        .lane1_out_data(lane1_data[8]),
        .ro_out_valid(ro_valid[8]),
        .ro_out_data(ro_data[8]),
        .thru_out(thru[8]),
        .scan_out(scan[8]),
        .clk(clk_core),
        .rst(rst_tiles),
        .scan_en(scan_en),
        .tile_id(3'd7)
    );

endmodule
