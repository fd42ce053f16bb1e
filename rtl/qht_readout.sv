// Readout return path and candidate banks.
// Chain words from tile 7 pass five return registers and are then written into
// one of two 16-entry banks, chosen by the parity of their tag. A release from
// the barrier hands bank n[0] to event n and drops whatever it still holds, so
// each bank keeps the first 16 candidates of its event to reach the top. Every
// cycle we offer the fetch one waiting candidate, older bank first, and the
// newer bank only once the older is empty and 64 cycles past its release.
// Each bank also takes a copy of MAXCAND when it is assigned and counts it down
// as it keeps candidates. A bank whose room is used up closes, so it keeps at
// most that many candidates of its event.

module qht_readout (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_return,

  input  logic        ro_valid,
  input  logic [67:0] ro_data,

  input  logic        rel_valid,
  input  logic [7:0]  rel_event,
  input  logic [4:0]  maxcand,

  input  logic        pref_valid,
  input  logic        pref_store,
  input  logic        offer_take,
  output logic        offer_valid,
  output logic        offer_bank,
  output logic [7:0]  offer_event,
  output logic [2:0]  offer_tag,
  output logic [4:0]  offer_column,
  output logic [5:0]  offer_phi,
  output logic [5:0]  offer_mask,
  output logic [47:0] offer_address,
  output logic [2:0]  offer_reads0,
  output logic [2:0]  offer_reads1,
  output logic        offer_major,
  output logic        older_bank,
  output logic [1:0]  bank_clear,

  output logic        inc_cand_in,
  output logic [4:0]  inc_cand_lost
);

  localparam int RETURN_STAGES = 5;
  localparam int BANK_ENTRIES = 16;

  typedef struct packed {
    logic [2:0]  reads1;
    logic [2:0]  reads0;
    logic [4:0]  column;
    logic [5:0]  phi;
    logic [5:0]  mask;
    logic [47:0] address;
  } entry_t;

  function automatic logic [2:0] count_reads(input logic [5:0] mask, input logic [47:0] address, input logic stream);
    logic [2:0] total;
    total = '0;
    for (int layer = 0; layer < 6; layer++) begin
      if (mask[layer] && address[8 * layer + 7] == stream) begin
        total = total + 3'd1;
      end
    end
    return total;
  endfunction

  function automatic logic [3:0] lowest_index(input logic [BANK_ENTRIES-1:0] vector);
    logic [3:0] index;
    index = '0;
    for (int position = BANK_ENTRIES - 1; position >= 0; position--) begin
      if (vector[position]) begin
        index = 4'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] count_ones(input logic [BANK_ENTRIES-1:0] vector);
    logic [4:0] total;
    total = '0;
    for (int position = 0; position < BANK_ENTRIES; position++) begin
      total = total + 5'(vector[position]);
    end
    return total;
  endfunction

  // Return registers

  // The stages stand along the strip under the tile row, so they take the tiles'
  // registered reset, one cycle later than ours. The banks ignore them while we
  // are in reset, and tile 7 sends nothing until it leaves reset after us.
  logic [RETURN_STAGES-1:0] return_valid;
  logic [67:0]              return_data [RETURN_STAGES];

  always_ff @(posedge clk) begin
    if (rst_return) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_STAGES-2:0], ro_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (ro_valid) begin
      return_data[0] <= ro_data;
    end
    for (int stage = 1; stage < RETURN_STAGES; stage++) begin
      if (return_valid[stage-1]) begin
        return_data[stage] <= return_data[stage-1];
      end
    end
  end

  // Read counts of the last stage, worked out one stage early to keep them off
  // the offer path
  logic [2:0] return_reads0;
  logic [2:0] return_reads1;

  always_ff @(posedge clk) begin
    if (return_valid[RETURN_STAGES-2]) begin
      return_reads0 <= count_reads(return_data[RETURN_STAGES-2][53:48], return_data[RETURN_STAGES-2][47:0], 1'b0);
      return_reads1 <= count_reads(return_data[RETURN_STAGES-2][53:48], return_data[RETURN_STAGES-2][47:0], 1'b1);
    end
  end

  // Incoming candidate

  logic        incoming_valid;
  logic [2:0]  incoming_tag;
  logic        incoming_bank;
  entry_t      incoming_entry;
  logic        incoming_major;

  assign incoming_valid = return_valid[RETURN_STAGES-1];
  assign incoming_tag = return_data[RETURN_STAGES-1][67:65];
  assign incoming_bank = incoming_tag[0];
  assign incoming_major = return_reads1 > return_reads0;

  always_comb begin
    incoming_entry.column = return_data[RETURN_STAGES-1][64:60];
    incoming_entry.phi = return_data[RETURN_STAGES-1][59:54];
    incoming_entry.mask = return_data[RETURN_STAGES-1][53:48];
    incoming_entry.address = return_data[RETURN_STAGES-1][47:0];
    incoming_entry.reads0 = return_reads0;
    incoming_entry.reads1 = return_reads1;
  end

  // Bank state

  logic [1:0]              bank_live;
  logic [2:0]              bank_tag [2];
  logic [7:0]              bank_event [2];
  logic [4:0]              bank_count [2];
  logic [4:0]              bank_room [2];
  logic [BANK_ENTRIES-1:0] entry_valid [2];
  logic [BANK_ENTRIES-1:0] entry_major [2];
  entry_t                  entry [2][BANK_ENTRIES];

  // Room of each bank
  // The room is counted down a cycle late, from registers that hold last cycle's
  // take and its bank, so that only registers decide whether a bank is open: the
  // judgement of a returning candidate is timing critical. The take is a copy of
  // the CAND_IN increment with a light load.
  logic       last_kept;
  logic       last_bank;
  logic [1:0] bank_took;
  logic [1:0] bank_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_kept <= 1'b0;
    end else begin
      last_kept <= incoming_keep;
    end
    last_bank <= incoming_bank;
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_took[bank] = last_kept && last_bank == 1'(bank);
      bank_open[bank] = bank_live[bank] && bank_room[bank] != 5'(bank_took[bank]);
    end
  end

  // Judge the candidate against the bank as it stands after a release in the
  // same cycle, because the release and the write land on the same edge.
  logic       released_here;
  logic       effective_live;
  logic [2:0] effective_tag;
  logic [4:0] effective_count;
  logic       incoming_keep;
  logic       incoming_drop;
  logic [3:0] incoming_slot;

  assign released_here = rel_valid && rel_event[0] == incoming_bank;
  assign effective_live = released_here || bank_open[incoming_bank];
  assign effective_tag = released_here ? rel_event[2:0] : bank_tag[incoming_bank];
  assign effective_count = released_here ? 5'd0 : bank_count[incoming_bank];
  assign incoming_keep = incoming_valid && effective_live && effective_tag == incoming_tag && effective_count < 5'(BANK_ENTRIES);
  assign incoming_drop = incoming_valid && !incoming_keep;
  assign incoming_slot = effective_count[3:0];

  assign bank_clear[0] = rel_valid && !rel_event[0];
  assign bank_clear[1] = rel_valid && rel_event[0];

  logic [3:0]              offer_index;
  logic [BANK_ENTRIES-1:0] take_mask [2];
  logic [BANK_ENTRIES-1:0] write_mask [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      take_mask[bank] = '0;
      write_mask[bank] = '0;
      if (offer_take && offer_valid && offer_bank == 1'(bank)) begin
        take_mask[bank][offer_index] = 1'b1;
      end
      if (incoming_keep && incoming_bank == 1'(bank)) begin
        write_mask[bank][incoming_slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_live <= '0;
      older_bank <= 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        bank_tag[bank] <= '0;
        bank_event[bank] <= '0;
        bank_count[bank] <= '0;
        bank_room[bank] <= 5'd16;
        entry_valid[bank] <= '0;
      end
    end else begin
      if (rel_valid) begin
        older_bank <= !rel_event[0];
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_clear[bank]) begin
          bank_live[bank] <= 1'b1;
          bank_room[bank] <= maxcand;
          bank_tag[bank] <= rel_event[2:0];
          bank_event[bank] <= rel_event;
          bank_count[bank] <= 5'(write_mask[bank] != '0);
          entry_valid[bank] <= write_mask[bank];
        end else begin
          if (!bank_open[bank]) begin
            bank_live[bank] <= 1'b0;
          end
          bank_room[bank] <= bank_room[bank] - 5'(bank_took[bank]);
          bank_count[bank] <= bank_count[bank] + 5'(write_mask[bank] != '0);
          entry_valid[bank] <= (entry_valid[bank] & ~take_mask[bank]) | write_mask[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < BANK_ENTRIES; slot++) begin
        if (write_mask[bank][slot]) begin
          entry[bank][slot] <= incoming_entry;
          entry_major[bank][slot] <= incoming_major;
        end
      end
    end
  end

  // Cycles since each bank's release

  // The age saturates at 64, which is all the newer-bank rule needs, and
  // starts there so that the first event after reset is not held.
  logic [6:0] release_age [2];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        release_age[bank] <= 7'd64;
      end else if (bank_clear[bank]) begin
        release_age[bank] <= 7'd1;
      end else if (release_age[bank] != 7'd64) begin
        release_age[bank] <= release_age[bank] + 7'd1;
      end
    end
  end

  // Offer selection

  // The offer for the next cycle is chosen from the banks as they will be
  // then, once for the case that the present offer is taken and once for the
  // case that it is not, and the take only steers the final index mux. A
  // candidate written in this cycle is offered at once when its bank holds
  // nothing else to offer.
  logic                    older_next;
  logic                    newer_open;
  logic [1:0]              incoming_here;
  logic [BANK_ENTRIES-1:0] offered_slot [2];
  logic [BANK_ENTRIES-1:0] left [2][2];
  logic [BANK_ENTRIES-1:0] preferred [2][2];
  logic [BANK_ENTRIES-1:0] choice [2][2];
  logic [3:0]              choice_index [2][2];
  logic [1:0]              stored_waiting [2];
  logic [1:0]              waiting [2];
  logic [1:0]              serve_bank;
  logic [1:0]              serve_valid;

  // The fetch's preference does not yet know of a take in this cycle, and the
  // engine that takes will read mostly the taken candidate's store.
  logic [1:0] prefer_valid;
  logic [1:0] prefer_store;

  assign prefer_valid = {1'b1, pref_valid};
  assign prefer_store = {!offer_major, pref_store};

  assign older_next = rel_valid ? !rel_event[0] : older_bank;
  assign newer_open = release_age[older_next] >= 7'd63;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      offered_slot[bank] = '0;
      if (offer_valid && offer_bank == 1'(bank)) begin
        offered_slot[bank][offer_index] = 1'b1;
      end
      incoming_here[bank] = incoming_keep && incoming_bank == 1'(bank);
    end

    for (int taken = 0; taken < 2; taken++) begin
      for (int bank = 0; bank < 2; bank++) begin
        left[taken][bank] = bank_clear[bank] ? '0 : entry_valid[bank] & ~(taken != 0 ? offered_slot[bank] : '0);
        preferred[taken][bank] = left[taken][bank] & (prefer_store[taken] ? entry_major[bank] : ~entry_major[bank]);
        choice[taken][bank] = (prefer_valid[taken] && preferred[taken][bank] != '0) ? preferred[taken][bank] : left[taken][bank];
        choice_index[taken][bank] = lowest_index(choice[taken][bank]);
        stored_waiting[taken][bank] = left[taken][bank] != '0;
        waiting[taken][bank] = stored_waiting[taken][bank] || incoming_here[bank];
      end
      serve_bank[taken] = waiting[taken][older_next] ? older_next : !older_next;
      serve_valid[taken] = waiting[taken][older_next] || (newer_open && waiting[taken][!older_next]);
    end
  end

  logic       select_valid;
  logic       select_bank;
  logic       select_incoming;
  logic [3:0] select_index;
  entry_t     offer_entry;

  assign select_valid = serve_valid[offer_take];
  assign select_bank = serve_bank[offer_take];
  assign select_incoming = !stored_waiting[offer_take][select_bank];
  assign select_index = select_incoming ? incoming_slot : choice_index[offer_take][select_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      offer_bank <= select_bank;
      offer_index <= select_index;
      offer_event <= bank_clear[select_bank] ? rel_event : bank_event[select_bank];
      offer_tag <= bank_clear[select_bank] ? rel_event[2:0] : bank_tag[select_bank];
      offer_entry <= select_incoming ? incoming_entry : entry[select_bank][select_index];
      offer_major <= select_incoming ? incoming_major : entry_major[select_bank][select_index];
    end
  end

  assign offer_column = offer_entry.column;
  assign offer_phi = offer_entry.phi;
  assign offer_mask = offer_entry.mask;
  assign offer_address = offer_entry.address;
  assign offer_reads0 = offer_entry.reads0;
  assign offer_reads1 = offer_entry.reads1;

  // Status increments

  logic [BANK_ENTRIES-1:0] lost_waiting;
  logic                    lost_returning;

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_cand_in <= 1'b0;
      lost_waiting <= '0;
      lost_returning <= 1'b0;
      inc_cand_lost <= '0;
    end else begin
      inc_cand_in <= incoming_keep;
      lost_waiting <= '0;
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_clear[bank]) begin
          lost_waiting <= entry_valid[bank] & ~take_mask[bank];
        end
      end
      lost_returning <= incoming_drop;
      inc_cand_lost <= count_ones(lost_waiting) + 5'(lost_returning);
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

  take_needs_offer: assert property (@(posedge clk) disable iff (rst || !checks_on) !offer_take || offer_valid);

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert (bank_count[bank] <= 5'(BANK_ENTRIES));
      end
    end
  end

endmodule
