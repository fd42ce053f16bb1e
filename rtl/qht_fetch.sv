// Stub fetch for the two output streams.
// Engine e takes one offered candidate at a time, reserves its words in output
// FIFO e, writes the header at once and then one stub word per set layer bit as
// the reads come back from the two stub stores. The store ports are shared, the
// engine with the older candidate winning a port and the other moving to its
// other store when it can. A candidate is committed to the stream only when all
// its reads were fresh, and a candidate that would pass either store's read cap
// for its event is dropped before it starts.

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

  function automatic logic [2:0] lowest_layer(input logic [5:0] layers);
    logic [2:0] layer;
    layer = '0;
    for (int position = 5; position >= 0; position--) begin
      if (layers[position]) begin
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

  logic [1:0]  busy;
  logic        engine_bank [2];
  logic [2:0]  engine_tag [2];
  logic [5:0]  engine_mask [2];
  logic [47:0] engine_address [2];
  logic [2:0]  engine_words [2];
  logic [1:0]  engine_major;
  logic [5:0]  pending [2];
  logic [1:0]  stale;
  logic [6:0]  fill_pointer [2];
  logic        engine0_first;
  logic        first_next;
  logic        next_engine;

  // Start or drop the offer

  logic [6:0] remaining [2][2];
  logic [2:0] offer_words;
  logic       cap_fits;
  logic [1:0] room;
  logic [1:0] eligible;
  logic       cap_drop;
  logic       start_any;
  logic       start_engine;
  logic [1:0] start;

  assign offer_words = 3'd1 + offer_reads0 + offer_reads1;
  assign cap_fits = 7'(offer_reads0) <= remaining[offer_bank][0] && 7'(offer_reads1) <= remaining[offer_bank][1];
  assign room[0] = fifo_free[0] >= 8'(offer_words);
  assign room[1] = fifo_free[1] >= 8'(offer_words);
  assign eligible = ~busy & room;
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
      first_layer[engine] = lowest_layer(pending[engine]);
      first_store[engine] = store_of[engine][first_layer[engine]];
    end
  end

  // Between two events the bank decides the age, within one event the start order
  assign older_engine = (busy == 2'b11 && engine_bank[0] != engine_bank[1]) ? (engine_bank[0] != older_bank) : !engine0_first;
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
        grant_layer[younger_engine] = lowest_layer(pending_on[younger_engine][!first_store[younger_engine]]);
      end
    end
  end

  // Issue and return registers

  logic [1:0] issue_valid;
  logic       issue_owner [2];
  logic [2:0] issue_layer [2];
  logic [6:0] issue_addr [2];
  logic [2:0] issue_tag [2];
  logic [1:0] return_valid;
  logic       return_owner [2];
  logic [2:0] return_layer [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
      return_valid <= '0;
      for (int store = 0; store < 2; store++) begin
        issue_owner[store] <= 1'b0;
        issue_layer[store] <= '0;
        issue_addr[store] <= '0;
        issue_tag[store] <= '0;
      end
    end else begin
      return_valid <= issue_valid;
      for (int store = 0; store < 2; store++) begin
        issue_valid[store] <= 1'b0;
        for (int engine = 0; engine < 2; engine++) begin
          if (grant[engine] && grant_store[engine] == 1'(store)) begin
            issue_valid[store] <= 1'b1;
            issue_owner[store] <= 1'(engine);
            issue_layer[store] <= grant_layer[engine];
            issue_addr[store] <= read_address[engine][grant_layer[engine]];
            issue_tag[store] <= engine_tag[engine];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int store = 0; store < 2; store++) begin
      if (issue_valid[store]) begin
        return_owner[store] <= issue_owner[store];
        return_layer[store] <= issue_layer[store];
      end
    end
  end

  assign rd_en0 = issue_valid[0];
  assign rd_addr0 = issue_addr[0];
  assign rd_tag0 = issue_tag[0];
  assign rd_en1 = issue_valid[1];
  assign rd_addr1 = issue_addr[1];
  assign rd_tag1 = issue_tag[1];

  // Engine progress

  logic [1:0] issued_for;
  logic [1:0] returned_for;
  logic       returned_store [2];
  logic [1:0] stale_now;
  logic [1:0] finish;
  logic [1:0] fresh;

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      issued_for[engine] = (issue_valid[0] && issue_owner[0] == 1'(engine)) || (issue_valid[1] && issue_owner[1] == 1'(engine));
      returned_for[engine] = (return_valid[0] && return_owner[0] == 1'(engine)) || (return_valid[1] && return_owner[1] == 1'(engine));
      returned_store[engine] = return_valid[1] && return_owner[1] == 1'(engine);
      stale_now[engine] = returned_for[engine] && rd_stale[returned_store[engine]];
      finish[engine] = busy[engine] && pending[engine] == '0 && !issued_for[engine];
      fresh[engine] = !stale[engine] && !stale_now[engine];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      stale <= '0;
      engine0_first <= 1'b1;
      next_engine <= 1'b0;
      for (int engine = 0; engine < 2; engine++) begin
        pending[engine] <= '0;
        fill_pointer[engine] <= '0;
      end
    end else begin
      engine0_first <= first_next;
      if (start_any) begin
        next_engine <= !start_engine;
      end
      for (int engine = 0; engine < 2; engine++) begin
        if (start[engine]) begin
          busy[engine] <= 1'b1;
          stale[engine] <= 1'b0;
          pending[engine] <= offer_mask;
        end else if (finish[engine]) begin
          busy[engine] <= 1'b0;
          if (fresh[engine]) begin
            fill_pointer[engine] <= fill_pointer[engine] + 7'(engine_words[engine]);
          end
        end else begin
          stale[engine] <= stale[engine] || stale_now[engine];
          if (grant[engine]) begin
            pending[engine][grant_layer[engine]] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (start[engine]) begin
        engine_bank[engine] <= offer_bank;
        engine_tag[engine] <= offer_tag;
        engine_mask[engine] <= offer_mask;
        engine_address[engine] <= offer_address;
        engine_words[engine] <= offer_words;
        engine_major[engine] <= offer_major;
      end
    end
  end

  // Store preference for the next pick

  // The offer after a start is chosen in the cycle when the new engine is
  // first busy, so the preference is registered from the next engine state.
  logic [1:0] busy_next;
  logic [1:0] major_next;

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      busy_next[engine] = start[engine] || (busy[engine] && !finish[engine]);
      major_next[engine] = start[engine] ? offer_major : engine_major[engine];
    end
    first_next = start_any ? (start_engine ? busy[0] : !busy[1]) : engine0_first;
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
        default: pref_store <= first_next ? !major_next[1] : !major_next[0];
      endcase
    end
  end

  // FIFO write registers

  logic [63:0] header;
  logic [1:0]  wr_en;
  logic [6:0]  wr_addr [2];
  logic [63:0] wr_data [2];
  logic [1:0]  reserve;
  logic [2:0]  reserve_words [2];
  logic [1:0]  commit;
  logic [1:0]  discard;
  logic [2:0]  done_words [2];

  assign header = {2'b11, offer_event, offer_column, offer_phi, offer_mask, 3'(offer_reads0 + offer_reads1), 34'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= '0;
      reserve <= '0;
      commit <= '0;
      discard <= '0;
    end else begin
      for (int engine = 0; engine < 2; engine++) begin
        wr_en[engine] <= start[engine] || returned_for[engine];
        reserve[engine] <= start[engine];
        commit[engine] <= finish[engine] && fresh[engine];
        discard[engine] <= finish[engine] && !fresh[engine];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (start[engine]) begin
        wr_addr[engine] <= fill_pointer[engine];
        wr_data[engine] <= header;
        reserve_words[engine] <= offer_words;
      end else if (returned_for[engine]) begin
        wr_addr[engine] <= fill_pointer[engine] + 7'd1 + 7'(layers_below(engine_mask[engine], return_layer[returned_store[engine]]));
        wr_data[engine] <= rd_data[returned_store[engine]];
      end
      if (finish[engine]) begin
        done_words[engine] <= engine_words[engine];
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
      if (start[engine]) begin
        words_written[engine] <= 3'd1;
      end else if (returned_for[engine]) begin
        words_written[engine] <= words_written[engine] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      for (int engine = 0; engine < 2; engine++) begin
        if (finish[engine]) begin
          assert (words_written[engine] + 3'(returned_for[engine]) == engine_words[engine]);
        end
      end
    end
  end

  one_read_each: assert property (@(posedge clk) disable iff (rst || !checks_on) !(grant == 2'b11 && grant_store[0] == grant_store[1]));
  stale_bounded: assert property (@(posedge clk) disable iff (rst || !checks_on) stale_total <= 3'd3);

endmodule
