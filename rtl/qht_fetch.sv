// Stub fetch for the two output streams.
// Engine e takes one offered candidate at a time into output FIFO e. We let the
// take cycle carry the header and every later cycle one read, so a six-stub
// candidate holds its engine for seven cycles and the next one follows at once.
// Each engine reads a candidate's stubs on store 0 before those on store 1, and
// on each store in the order they were written. The staleness flags of the
// reads decide, at the last word, whether the candidate is committed or
// discarded.

module qht_fetch (
  input  logic        clk,
  input  logic        rst,

  input  logic        offer_valid,
  input  logic        offer_bank,
  input  logic [7:0]  offer_event,
  input  logic [2:0]  offer_tag,
  input  logic [4:0]  offer_column,
  input  logic [5:0]  offer_phi,
  input  logic [5:0]  offer_mask,
  input  logic [47:0] offer_address,
  input  logic [2:0]  offer_reads0,
  input  logic [2:0]  offer_reads1,
  input  logic        offer_major,
  input  logic        older_bank,
  input  logic [1:0]  bank_clear,
  output logic        offer_take,
  output logic        pref_valid,
  output logic        pref_store,

  output logic        rd_en0,
  output logic [6:0]  rd_addr0,
  output logic [2:0]  rd_tag0,
  input  logic [63:0] rd_data0,
  input  logic        rd_stale0,
  output logic        rd_en1,
  output logic [6:0]  rd_addr1,
  output logic [2:0]  rd_tag1,
  input  logic [63:0] rd_data1,
  input  logic        rd_stale1,

  input  logic [7:0]  fifo0_free,
  output logic        fifo0_wr_en,
  output logic [6:0]  fifo0_wr_addr,
  output logic [63:0] fifo0_wr_data,
  output logic        fifo0_reserve,
  output logic [2:0]  fifo0_reserve_words,
  output logic        fifo0_commit,
  output logic        fifo0_discard,
  output logic [2:0]  fifo0_done_words,
  input  logic [7:0]  fifo1_free,
  output logic        fifo1_wr_en,
  output logic [6:0]  fifo1_wr_addr,
  output logic [63:0] fifo1_wr_data,
  output logic        fifo1_reserve,
  output logic [2:0]  fifo1_reserve_words,
  output logic        fifo1_commit,
  output logic        fifo1_discard,
  output logic [2:0]  fifo1_done_words,

  output logic        inc_cap_drop,
  output logic        inc_stale,
  output logic [1:0]  inc_cand_out
);

  localparam logic [6:0] READ_CAP = 7'd72;

  // the pending layer whose entry comes first, given which layer goes before which
  function automatic logic [2:0] first_entry(input logic [5:0] layers, input logic [5:0] ahead [6]);
    logic [2:0] layer;
    layer = '0;
    for (int position = 0; position < 6; position++) begin
      if (layers[position] && (layers & ahead[position]) == '0) begin
        layer = 3'(position);
      end
    end
    return layer;
  endfunction

  function automatic logic [2:0] layers_below(input logic [5:0] mask, input logic [2:0] layer);
    logic [2:0] total;
    total = '0;
    for (int position = 0; position < 6; position++) begin
      if (mask[position] && 3'(position) < layer) begin
        total = total + 3'd1;
      end
    end
    return total;
  endfunction

  // Port arrays

  logic [63:0] rd_data [2];
  logic [1:0]  rd_stale;
  logic [7:0]  fifo_free [2];

  assign rd_data[0] = rd_data0;
  assign rd_data[1] = rd_data1;
  assign rd_stale = {rd_stale1, rd_stale0};
  assign fifo_free[0] = fifo0_free;
  assign fifo_free[1] = fifo1_free;

  // Engine state

  logic [5:0]  pending [2];
  logic        engine_bank [2];
  logic [2:0]  engine_tag [2];
  logic [5:0]  engine_mask [2];
  logic [47:0] engine_address [2];
  logic [5:0]  engine_before [2][6];
  logic [2:0]  engine_words [2];
  logic [63:0] engine_header [2];
  logic [1:0]  engine_major;
  logic        last_taker;
  logic        next_engine;

  logic [1:0]  issue_valid;
  logic [1:0]  issue_header;

  // Start or drop the offer

  // An engine whose header has not yet reached the return stage can't take
  // again, because the header word is read from the engine registers there.
  logic [6:0] remaining [2][2];
  logic [2:0] offer_words;
  logic       cap_fits;
  logic [1:0] idle;
  logic [1:0] room;
  logic [1:0] handoff_wait;
  logic [1:0] eligible;
  logic       cap_drop;
  logic       start_any;
  logic       start_engine;
  logic [1:0] start;

  assign offer_words = 3'd1 + offer_reads0 + offer_reads1;
  assign cap_fits = 7'(offer_reads0) <= remaining[offer_bank][0] && 7'(offer_reads1) <= remaining[offer_bank][1];
  assign idle[0] = pending[0] == '0 && !(issue_valid[0] && issue_header[0]);
  assign idle[1] = pending[1] == '0 && !(issue_valid[1] && issue_header[1]);
  assign room[0] = fifo_free[0] >= 8'(offer_words);
  assign room[1] = fifo_free[1] >= 8'(offer_words);
  assign eligible = idle & room & ~handoff_wait;
  assign cap_drop = offer_valid && !cap_fits;
  assign start_any = offer_valid && cap_fits && eligible != 2'b00;
  assign start_engine = (eligible == 2'b11) ? next_engine : eligible[1];
  assign start[0] = start_any && !start_engine;
  assign start[1] = start_any && start_engine;
  assign offer_take = cap_drop || start_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < 2; bank++) begin
        remaining[bank][0] <= READ_CAP;
        remaining[bank][1] <= READ_CAP;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_clear[bank]) begin
          remaining[bank][0] <= READ_CAP;
          remaining[bank][1] <= READ_CAP;
        end else if (start_any && offer_bank == 1'(bank)) begin
          remaining[bank][0] <= remaining[bank][0] - 7'(offer_reads0);
          remaining[bank][1] <= remaining[bank][1] - 7'(offer_reads1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_taker <= 1'b1;
      next_engine <= 1'b0;
    end else if (start_any) begin
      last_taker <= start_engine;
      next_engine <= !start_engine;
    end
  end

  // Layer a goes before layer b when it is on store 0 and b on store 1, or both
  // are on one store and a was written first. A candidate's stubs on one store
  // lie within 64 places of the ring, so the place difference tells the order.
  logic [5:0] offer_before [6];

  always_comb begin
    for (int later = 0; later < 6; later++) begin
      for (int layer = 0; layer < 6; layer++) begin
        logic [6:0] distance;
        distance = offer_address[8 * later +: 7] - offer_address[8 * layer +: 7];
        offer_before[later][layer] = layer != later
          && (offer_address[8 * layer + 7] != offer_address[8 * later + 7]
              ? !offer_address[8 * layer + 7]
              : distance != 7'd0 && !distance[6]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (start[engine]) begin
        engine_before[engine] <= offer_before;
        engine_bank[engine] <= offer_bank;
        engine_tag[engine] <= offer_tag;
        engine_mask[engine] <= offer_mask;
        engine_address[engine] <= offer_address;
        engine_words[engine] <= offer_words;
        engine_major[engine] <= offer_major;
        engine_header[engine] <= {2'b11, offer_event, offer_column, offer_phi, offer_mask, 3'(offer_reads0 + offer_reads1), 34'd0};
      end
    end
  end

  // Store port arbitration

  logic [5:0] store_of [2];
  logic [6:0] read_address [2][8];
  logic [5:0] pending_on [2][2];
  logic [2:0] first_layer [2];
  logic       first_store [2];
  logic       older_engine;
  logic       younger_engine;
  logic [1:0] grant;
  logic       grant_store [2];
  logic [2:0] grant_layer [2];
  logic [5:0] grant_bit [2];

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      for (int layer = 0; layer < 8; layer++) begin
        read_address[engine][layer] = '0;
      end
      for (int layer = 0; layer < 6; layer++) begin
        store_of[engine][layer] = engine_address[engine][8 * layer + 7];
        read_address[engine][layer] = engine_address[engine][8 * layer +: 7];
      end
      pending_on[engine][0] = pending[engine] & ~store_of[engine];
      pending_on[engine][1] = pending[engine] & store_of[engine];
      first_layer[engine] = first_entry(pending[engine], engine_before[engine]);
      first_store[engine] = store_of[engine][first_layer[engine]];
    end
  end

  // An offer whose reads all fall on the store that the other engine still has
  // two or more reads for waits, so that it can take over that store in the
  // cycle of the other's last read and the idle engine stays free meanwhile for
  // a candidate of the other store.
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      logic [5:0] busy_reads;
      busy_reads = offer_reads1 == '0 ? pending_on[1 - engine][0] : pending_on[1 - engine][1];
      handoff_wait[engine] = (offer_reads0 == '0 || offer_reads1 == '0) && (busy_reads & (busy_reads - 6'd1)) != '0;
    end
  end

  // Between two events the bank decides the age, within one event the order
  // of the takes
  assign older_engine = (engine_bank[0] != engine_bank[1]) ? (engine_bank[0] != older_bank) : !last_taker;
  assign younger_engine = !older_engine;

  always_comb begin
    grant = '0;
    grant_store[0] = 1'b0;
    grant_store[1] = 1'b0;
    grant_layer[0] = '0;
    grant_layer[1] = '0;

    if (pending[older_engine] != '0) begin
      grant[older_engine] = 1'b1;
      grant_store[older_engine] = first_store[older_engine];
      grant_layer[older_engine] = first_layer[older_engine];
    end

    if (pending[younger_engine] != '0) begin
      if (!grant[older_engine] || first_store[younger_engine] != grant_store[older_engine]) begin
        grant[younger_engine] = 1'b1;
        grant_store[younger_engine] = first_store[younger_engine];
        grant_layer[younger_engine] = first_layer[younger_engine];
      end else if (pending_on[younger_engine][!first_store[younger_engine]] != '0) begin
        grant[younger_engine] = 1'b1;
        grant_store[younger_engine] = !first_store[younger_engine];
        grant_layer[younger_engine] = first_entry(pending_on[younger_engine][!first_store[younger_engine]], engine_before[younger_engine]);
      end
    end

    for (int engine = 0; engine < 2; engine++) begin
      grant_bit[engine] = grant[engine] ? 6'(1) << grant_layer[engine] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (rst) begin
        pending[engine] <= '0;
      end else if (start[engine]) begin
        pending[engine] <= offer_mask;
      end else begin
        pending[engine] <= pending[engine] & ~grant_bit[engine];
      end
    end
  end

  // Issue stage

  // The store ports carry the reads, and each engine's item tells the return
  // stage what comes back: its header or a read, the word's place in the
  // candidate and whether it is the last.
  logic [1:0] port_valid;
  logic [6:0] port_addr [2];
  logic [2:0] port_tag [2];
  logic       issue_store [2];
  logic [2:0] issue_place [2];
  logic [1:0] issue_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
      issue_valid <= '0;
      issue_header <= '0;
    end else begin
      for (int store = 0; store < 2; store++) begin
        port_valid[store] <= (grant[0] && grant_store[0] == 1'(store)) || (grant[1] && grant_store[1] == 1'(store));
      end
      issue_valid <= start | grant;
      issue_header <= start;
    end
  end

  always_ff @(posedge clk) begin
    for (int store = 0; store < 2; store++) begin
      for (int engine = 0; engine < 2; engine++) begin
        if (grant[engine] && grant_store[engine] == 1'(store)) begin
          port_addr[store] <= read_address[engine][grant_layer[engine]];
          port_tag[store] <= engine_tag[engine];
        end
      end
    end
    for (int engine = 0; engine < 2; engine++) begin
      if (start[engine]) begin
        issue_place[engine] <= '0;
        issue_last[engine] <= offer_mask == '0;
      end else if (grant[engine]) begin
        issue_store[engine] <= grant_store[engine];
        issue_place[engine] <= 3'd1 + layers_below(engine_mask[engine], grant_layer[engine]);
        issue_last[engine] <= (pending[engine] & ~grant_bit[engine]) == '0;
      end
    end
  end

  assign rd_en0 = port_valid[0];
  assign rd_addr0 = port_addr[0];
  assign rd_tag0 = port_tag[0];
  assign rd_en1 = port_valid[1];
  assign rd_addr1 = port_addr[1];
  assign rd_tag1 = port_tag[1];

  // Return stage

  logic [1:0] return_valid;
  logic [1:0] return_header;
  logic       return_store [2];
  logic [2:0] return_place [2];
  logic [1:0] return_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (issue_valid[engine]) begin
        return_header[engine] <= issue_header[engine];
        return_store[engine] <= issue_store[engine];
        return_place[engine] <= issue_place[engine];
        return_last[engine] <= issue_last[engine];
      end
    end
  end

  // Commit or discard

  // Words go to base + place, and the base moves on only past a committed
  // candidate, so the next one overwrites a discarded one and every
  // candidate's words stay contiguous.
  logic [6:0] base [2];
  logic [1:0] stale_seen;
  logic [2:0] candidate_words [2];
  logic [1:0] stale_any;
  logic [2:0] words_now [2];
  logic [1:0] finish;
  logic [1:0] fresh;

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      stale_any[engine] = !return_header[engine] && (stale_seen[engine] || rd_stale[return_store[engine]]);
      words_now[engine] = return_header[engine] ? engine_words[engine] : candidate_words[engine];
      finish[engine] = return_valid[engine] && return_last[engine];
      fresh[engine] = !stale_any[engine];
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (rst) begin
        base[engine] <= '0;
        stale_seen[engine] <= 1'b0;
      end else if (return_valid[engine]) begin
        stale_seen[engine] <= stale_any[engine];
        if (finish[engine] && fresh[engine]) begin
          base[engine] <= base[engine] + 7'(words_now[engine]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (return_valid[engine] && return_header[engine]) begin
        candidate_words[engine] <= engine_words[engine];
      end
    end
  end

  // FIFO write registers

  logic [1:0]  wr_en;
  logic [6:0]  wr_addr [2];
  logic [63:0] wr_data [2];
  logic [1:0]  reserve;
  logic [2:0]  reserve_words [2];
  logic [1:0]  commit;
  logic [1:0]  discard;
  logic [2:0]  done_words [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= '0;
      reserve <= '0;
      commit <= '0;
      discard <= '0;
    end else begin
      wr_en <= return_valid;
      reserve <= start;
      commit <= finish & fresh;
      discard <= finish & ~fresh;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (start[engine]) begin
        reserve_words[engine] <= offer_words;
      end
      if (return_valid[engine]) begin
        wr_addr[engine] <= base[engine] + 7'(return_place[engine]);
        wr_data[engine] <= return_header[engine] ? engine_header[engine] : rd_data[return_store[engine]];
      end
      if (finish[engine]) begin
        done_words[engine] <= words_now[engine];
      end
    end
  end

  assign fifo0_wr_en = wr_en[0];
  assign fifo0_wr_addr = wr_addr[0];
  assign fifo0_wr_data = wr_data[0];
  assign fifo0_reserve = reserve[0];
  assign fifo0_reserve_words = reserve_words[0];
  assign fifo0_commit = commit[0];
  assign fifo0_discard = discard[0];
  assign fifo0_done_words = done_words[0];
  assign fifo1_wr_en = wr_en[1];
  assign fifo1_wr_addr = wr_addr[1];
  assign fifo1_wr_data = wr_data[1];
  assign fifo1_reserve = reserve[1];
  assign fifo1_reserve_words = reserve_words[1];
  assign fifo1_commit = commit[1];
  assign fifo1_discard = discard[1];
  assign fifo1_done_words = done_words[1];

  // Store preference for the next pick

  // The offer after a take is chosen in the take cycle, so the preference is
  // registered from the engines as they will be in the next cycle. The engine
  // that stays busy longest is the one that took last.
  logic [1:0] busy_next;
  logic [1:0] major_next;
  logic       taker_next;

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      busy_next[engine] = start[engine] ? offer_mask != '0 : (pending[engine] & ~grant_bit[engine]) != '0;
      major_next[engine] = start[engine] ? offer_major : engine_major[engine];
    end
    taker_next = start_any ? start_engine : last_taker;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pref_valid <= 1'b0;
      pref_store <= 1'b0;
    end else begin
      pref_valid <= busy_next != 2'b00;
      case (busy_next)
        2'b01: pref_store <= !major_next[0];
        2'b10: pref_store <= !major_next[1];
        default: pref_store <= !major_next[taker_next];
      endcase
    end
  end

  // Status increments

  // Both engines can drop a stale candidate in one cycle, so the second one is
  // held back and counted in a later cycle on the one-bit increment.
  logic [1:0] stale_owed;
  logic [2:0] stale_total;

  assign stale_total = 3'(stale_owed) + 3'(discard[0]) + 3'(discard[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_cap_drop <= 1'b0;
      inc_stale <= 1'b0;
      inc_cand_out <= '0;
      stale_owed <= '0;
    end else begin
      inc_cap_drop <= cap_drop;
      inc_stale <= stale_total != 3'd0;
      stale_owed <= 2'(stale_total - 3'(stale_total != 3'd0));
      inc_cand_out <= 2'(commit[0]) + 2'(commit[1]);
    end
  end

  // Rules

  // The checks wait for the first reset, because a simulation that starts
  // from random register values would otherwise flag that state.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  logic [2:0] words_written [2];

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (return_valid[engine]) begin
        words_written[engine] <= return_header[engine] ? 3'd1 : words_written[engine] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      for (int engine = 0; engine < 2; engine++) begin
        if (finish[engine]) begin
          assert ((return_header[engine] ? 3'd1 : words_written[engine] + 3'd1) == words_now[engine]);
        end
      end
    end
  end

  one_read_each: assert property (@(posedge clk) disable iff (rst || !checks_on) !(grant == 2'b11 && grant_store[0] == grant_store[1]));
  one_item_each: assert property (@(posedge clk) disable iff (rst || !checks_on) (start & grant) == 2'b00);
  stale_bounded: assert property (@(posedge clk) disable iff (rst || !checks_on) stale_total <= 3'd3);

endmodule
