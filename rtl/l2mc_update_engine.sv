// ---------------------------------------------------------------------------
// l2mc_update_engine.sv : command sequencer and relocation search
// ---------------------------------------------------------------------------

module l2mc_update_engine
  import l2mc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    cleared,

  // captured command
  input  logic                    command_valid,
  input  logic [3:0]              command_op,
  input  logic                    command_way,
  input  logic                    command_mac_update,
  input  logic [MASK_INDEX_W-1:0] command_index,
  input  logic [63:0]             command_data,
  input  logic [13:0]             command_inject,
  output logic                    cmd_ready,
  output logic                    sts_done,
  output logic [3:0]              sts_result,

  // shadow and alias macros
  output logic [3:0]              shadow_read,
  output logic [3:0]              shadow_write,
  output logic [3:0][ROW_W-1:0]   shadow_addr,
  input  logic [3:0][127:0]       shadow_rdata,
  output logic                    alias_read,
  output logic                    alias_write,
  output logic [ROW_W-1:0]        alias_addr,
  output logic [31:0]             alias_wdata,
  input  logic [31:0]             alias_rdata,

  // write slot
  input  logic                    slot_ready,
  output logic                    slot_fire,
  output logic [3:0]              slot_target,
  output logic [ROW_W-1:0]        slot_row,
  output logic                    slot_row_write,
  output logic                    slot_half,
  output logic [63:0]             slot_word,
  output logic [63:0]             slot_flip,
  output logic [127:0]            slot_base
);

  // command data fields (CMD_DATA1:CMD_DATA0)
  localparam int DATA_GROUP_LSB = 0;
  localparam int DATA_MAC_LSB   = 0;
  localparam int DATA_VALID_BIT = 31;
  localparam int DATA_VLAN_LSB  = 32;
  localparam int DATA_INDEX_LSB = 48;
  localparam int DATA_COUNT_LSB = 58;

  localparam int GROUP_W        = 28;
  localparam int MAC_W          = 23;
  localparam int VLAN_W         = 12;
  localparam int COUNT_W        = 6;

  typedef enum logic [4:0] {
    S_IDLE,
    S_DECODE,
    S_HASH,
    S_READ,
    S_WAIT,
    S_LOAD,
    S_EVAL,
    S_DECIDE,
    S_WRITE_SETUP,
    S_WRITE_READ,
    S_WRITE_WAIT,
    S_WRITE_LOAD,
    S_SLOT,
    S_ALIAS_READ,
    S_ALIAS_WAIT,
    S_ALIAS_LOAD,
    S_ALIAS_WRITE,
    S_MAC_ENCODE,
    S_DONE
  } state_t;

  // what a shadow probe reads
  typedef enum logic [1:0] {
    PHASE_HOME,
    PHASE_LEVEL1,
    PHASE_CANDIDATE,
    PHASE_LEVEL2
  } phase_t;

  // row writes of a path, from its free end
  typedef enum logic [1:0] {
    STEP_OUTER,
    STEP_INNER,
    STEP_KEY
  } step_t;

  state_t           state;
  phase_t           phase;
  step_t            step;
  logic [3:0]       result;

  // path: the key takes the slot of E, E moves to the inner place and F
  // (level 2 only) to the outer place
  logic [2:0]       key_entry;
  logic [1:0]       inner_way;
  logic [ROW_W-1:0] inner_row;
  logic             inner_half;
  logic [1:0]       outer_way;
  logic [ROW_W-1:0] outer_row;
  logic             outer_half;

  // ===========================================================================
  // Command registers
  // ===========================================================================

  logic                    ready_seen;
  logic                    accept;
  logic                    command_clock;

  logic [3:0]              op;
  logic                    mac_way;
  logic                    mac_update;
  logic [MASK_INDEX_W-1:0] index;
  logic [63:0]             data;
  logic [13:0]             inject;

  // cmd_ready falls one edge after the transfer, so the capture register
  // of cmd_valid is qualified with the ready of the cycle that it sampled
  assign accept = (state == S_IDLE) && command_valid && ready_seen;

  l2mc_clock_gate u_gate_command (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (command_clock)
  );

  always_ff @(posedge command_clock) begin
    op         <= command_op;
    mac_way    <= command_way;
    mac_update <= command_mac_update;
    index      <= command_index;
    data       <= command_data;
    inject     <= command_inject;
  end

  logic [39:0] key;
  logic [34:0] mac_key;
  logic        is_insert;
  logic        is_delete;
  logic        is_mac_write;
  logic        profile_valid;

  assign key           = {data[DATA_VLAN_LSB +: VLAN_W], data[DATA_GROUP_LSB +: GROUP_W]};
  assign mac_key       = {data[DATA_VLAN_LSB +: VLAN_W], data[DATA_MAC_LSB +: MAC_W]};
  assign is_insert     = (op == OP_IP_INSERT);
  assign is_delete     = (op == OP_IP_DELETE);
  assign is_mac_write  = (op == OP_MAC_WRITE);
  assign profile_valid = (32'(index[PROFILE_INDEX_W-1:0]) < PROFILES);

  // ===========================================================================
  // Home buckets
  // ===========================================================================

  logic [7:0][63:0] home_words;
  logic [7:0]       home_match;
  logic [7:0]       home_free;
  logic [2:0]       match_entry;
  logic [2:0]       free_entry;

  l2mc_update_home u_home (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((state == S_LOAD) && (phase == PHASE_HOME)),
    .rows    (shadow_rdata),
    .key     (key),
    .words   (home_words),
    .match   (home_match),
    .free    (home_free)
  );

  // first match and first free slot, in slot order
  always_comb begin
    match_entry = '0;
    free_entry  = '0;
    for (int entry_index = 7; entry_index >= 0; entry_index--) begin
      if (home_match[entry_index]) begin
        match_entry = 3'(entry_index);
      end
      if (home_free[entry_index]) begin
        free_entry = 3'(entry_index);
      end
    end
  end

  // ===========================================================================
  // Shadow probes
  // ===========================================================================

  logic [2:0]            entry;
  logic [1:0]            search_way;
  logic                  search_half;

  logic [3:0]            read_mask;
  logic [39:0]           probe_key;
  logic [3:0][ROW_W-1:0] probe_rows;
  logic [3:0][ROW_W-1:0] home_rows;
  logic [ROW_W-1:0]      candidate_row;
  logic [3:0][1:0]       valid_bits;

  logic                  row_load;
  logic [1:0]            row_way;
  logic                  row_clock;
  logic [127:0]          row_data;

  // a level-1 probe skips the way of E, a level-2 probe the candidate's way
  always_comb begin
    case (phase)
      PHASE_HOME:      read_mask = 4'b1111;
      PHASE_LEVEL1:    read_mask = ~(4'b0001 << entry[2:1]);
      PHASE_CANDIDATE: read_mask = 4'b0001 << search_way;
      default:         read_mask = ~(4'b0001 << search_way);
    endcase
  end

  always_comb begin
    case (phase)
      PHASE_HOME:   probe_key = key;
      PHASE_LEVEL2: probe_key = search_half ? row_data[64 +: 40] : row_data[0 +: 40];
      default:      probe_key = home_words[entry][39:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == S_HASH) begin
      for (int way = 0; way < 4; way++) begin
        probe_rows[way] <= ip_bucket(way, probe_key);
      end
    end
  end

  // ways that were not read count as full
  always_ff @(posedge clk) begin
    if (state == S_LOAD) begin
      for (int way = 0; way < 4; way++) begin
        valid_bits[way] <= 2'b11;
        if (read_mask[way]) begin
          valid_bits[way] <= {shadow_rdata[way][64 + IP_VALID_BIT], shadow_rdata[way][IP_VALID_BIT]};
        end
      end
      if (phase == PHASE_HOME) begin
        home_rows <= probe_rows;
      end
      if (phase == PHASE_CANDIDATE) begin
        candidate_row <= probe_rows[search_way];
      end
    end
  end

  // candidate bucket during the search, then the row under each write
  assign row_load = ((state == S_LOAD) && (phase == PHASE_CANDIDATE)) || (state == S_WRITE_LOAD);
  assign row_way  = (state == S_WRITE_LOAD) ? slot_target[1:0] : search_way;

  l2mc_clock_gate u_gate_row (
    .clk     (clk),
    .enable  (row_load),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data <= shadow_rdata[row_way];
  end

  // ===========================================================================
  // Search steps
  // ===========================================================================

  logic [3:0] free_ways;
  logic       free_found;
  logic [1:0] free_way;
  logic       free_half;
  logic [2:0] way_after;
  logic [2:0] entry_after;
  logic [1:0] first_way_after;

  // lowest way of the probe with a free slot, and its first free slot
  always_comb begin
    free_way = '0;
    for (int way = 3; way >= 0; way--) begin
      free_ways[way] = ~&valid_bits[way];
      if (free_ways[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign free_found = |free_ways;
  assign free_half  = valid_bits[free_way][0];

  // next way of E after the candidate's way, bit 2 set when none is left
  always_comb begin
    way_after = {1'b0, search_way} + 3'd1;
    if (way_after[1:0] == entry[2:1]) begin
      way_after = way_after + 3'd1;
    end
  end

  assign entry_after     = entry + 3'd1;
  assign first_way_after = (entry_after[2:1] == 2'd0) ? 2'd1 : 2'd0;

  // ===========================================================================
  // Entry words
  // ===========================================================================

  logic [ECC_DATA_W-1:0] ip_entry;
  logic [ECC_DATA_W-1:0] mac_entry;
  logic [ECC_DATA_W-1:0] encode_input;
  logic [63:0]           encoded_word;
  logic [15:0]           alias_record;

  always_comb begin
    ip_entry                                 = '0;
    ip_entry[IP_GROUP_LSB +: GROUP_W]        = data[DATA_GROUP_LSB +: GROUP_W];
    ip_entry[IP_VLAN_LSB +: VLAN_W]          = data[DATA_VLAN_LSB +: VLAN_W];
    ip_entry[IP_INDEX_LSB +: MASK_INDEX_W]   = data[DATA_INDEX_LSB +: MASK_INDEX_W];
    ip_entry[IP_VALID_BIT]                   = 1'b1;
  end

  always_comb begin
    mac_entry                                = '0;
    mac_entry[MAC_ADDR_LSB +: MAC_W]         = data[DATA_MAC_LSB +: MAC_W];
    mac_entry[MAC_VLAN_LSB +: VLAN_W]        = data[DATA_VLAN_LSB +: VLAN_W];
    mac_entry[MAC_INDEX_LSB +: MASK_INDEX_W] = alias_record[ALIAS_INDEX_LSB +: MASK_INDEX_W];
    mac_entry[MAC_COUNT_LSB +: COUNT_W]      = alias_record[ALIAS_COUNT_LSB +: COUNT_W];
    mac_entry[MAC_VALID_BIT]                 = is_mac_write ? data[DATA_VALID_BIT] : 1'b1;
  end

  assign encode_input = (state == S_MAC_ENCODE) ? mac_entry : ip_entry;
  assign encoded_word = ecc_encode(encode_input);

  // ===========================================================================
  // Slot word
  // ===========================================================================

  logic        word_load;
  logic        word_clock;
  logic [63:0] word_next;
  logic [63:0] word;
  logic [63:0] flip_mask;
  logic        slot_inject;

  assign word_load = (state == S_DECODE) || (state == S_WRITE_SETUP) || (state == S_MAC_ENCODE);

  // moves copy the stored word unchanged
  always_comb begin
    word_next = encoded_word;
    if (state == S_DECODE) begin
      word_next = data;
    end else if ((state == S_WRITE_SETUP) && (step == STEP_OUTER)) begin
      word_next = inner_half ? row_data[127:64] : row_data[63:0];
    end else if ((state == S_WRITE_SETUP) && (step == STEP_INNER)) begin
      word_next = home_words[key_entry];
    end else if ((state == S_WRITE_SETUP) && is_delete) begin
      word_next = '0;
    end
  end

  l2mc_clock_gate u_gate_word (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= word_next;
  end

  // injected bits, applied one after the other
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      flip_mask[position] = (inject[6] && (inject[5:0] == 6'(position)))
                          ^ (inject[13] && (inject[12:7] == 6'(position)));
    end
  end

  assign slot_fire = (state == S_SLOT) && slot_ready;
  assign slot_word = word;
  assign slot_flip = slot_inject ? flip_mask : '0;
  assign slot_base = row_data;

  // ===========================================================================
  // Alias record
  // ===========================================================================

  logic [ROW_W-1:0]   mac_row;
  logic [31:0]        alias_data;
  logic [15:0]        old_record;
  logic [COUNT_W-1:0] old_count;
  logic [15:0]        new_record;

  always_ff @(posedge clk) begin
    if (state == S_DECODE) begin
      mac_row <= mac_way ? mac_bucket(1, mac_key) : mac_bucket(0, mac_key);
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_ALIAS_LOAD) begin
      alias_data <= alias_rdata;
    end
    if (state == S_ALIAS_WRITE) begin
      alias_record <= new_record;
    end
  end

  assign old_record = mac_way ? alias_data[31:16] : alias_data[15:0];
  assign old_count  = old_record[ALIAS_COUNT_LSB +: COUNT_W];

  // counts saturate at 0 and 63
  always_comb begin
    new_record = old_record;
    if (is_mac_write) begin
      new_record[ALIAS_COUNT_LSB +: COUNT_W]      = data[DATA_COUNT_LSB +: COUNT_W];
      new_record[ALIAS_INDEX_LSB +: MASK_INDEX_W] = data[DATA_INDEX_LSB +: MASK_INDEX_W];
    end else if (is_insert && !(&old_count)) begin
      new_record[ALIAS_COUNT_LSB +: COUNT_W] = old_count + 1'b1;
    end else if (!is_insert && (|old_count)) begin
      new_record[ALIAS_COUNT_LSB +: COUNT_W] = old_count - 1'b1;
    end
  end

  assign alias_read  = (state == S_ALIAS_READ);
  assign alias_write = (state == S_ALIAS_WRITE);
  assign alias_addr  = mac_row;
  assign alias_wdata = mac_way ? {new_record, alias_data[15:0]} : {alias_data[31:16], new_record};

  // ===========================================================================
  // Shadow requests
  // ===========================================================================

  always_comb begin
    shadow_read  = '0;
    shadow_write = '0;
    for (int way = 0; way < 4; way++) begin
      shadow_addr[way] = (state == S_READ) ? probe_rows[way] : slot_row;
    end
    if (state == S_READ) begin
      shadow_read = read_mask;
    end
    if (state == S_WRITE_READ) begin
      shadow_read = 4'b0001 << slot_target[1:0];
    end
    if (slot_fire && slot_row_write) begin
      shadow_write = 4'b0001 << slot_target[1:0];
    end
  end

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= S_IDLE;
      phase          <= PHASE_HOME;
      step           <= STEP_KEY;
      ready_seen     <= 1'b0;
      cmd_ready      <= 1'b0;
      sts_done       <= 1'b0;
      sts_result     <= RESULT_NONE;
      result         <= RESULT_NONE;
      entry          <= '0;
      search_way     <= '0;
      search_half    <= 1'b0;
      key_entry      <= '0;
      inner_way      <= '0;
      inner_row      <= '0;
      inner_half     <= 1'b0;
      outer_way      <= '0;
      outer_row      <= '0;
      outer_half     <= 1'b0;
      slot_target    <= '0;
      slot_row       <= '0;
      slot_row_write <= 1'b0;
      slot_half      <= 1'b0;
      slot_inject    <= 1'b0;
    end else begin
      ready_seen <= cmd_ready;
      cmd_ready  <= cleared && (((state == S_IDLE) && !accept) || (state == S_DONE));
      sts_done   <= (state == S_DONE);
      if (state == S_DONE) begin
        sts_result <= result;
      end

      case (state)

        S_IDLE: begin
          if (accept) begin
            state <= S_DECODE;
          end
        end

        // command check, and the target of the 64-bit writes
        S_DECODE: begin
          result         <= RESULT_WRITTEN;
          slot_row       <= index[ROW_W-1:0];
          slot_row_write <= 1'b0;
          slot_inject    <= 1'b0;
          case (op)
            OP_IP_INSERT, OP_IP_DELETE: begin
              phase <= PHASE_HOME;
              state <= S_HASH;
            end
            OP_MAC_WRITE: begin
              state <= S_ALIAS_READ;
            end
            OP_VLAN_WRITE: begin
              slot_target <= TARGET_VLAN0 + 4'(index[ROW_W]);
              state       <= S_SLOT;
            end
            OP_MASK_WRITE: begin
              slot_target <= TARGET_MASK0 + 4'(index[MASK_INDEX_W-1:ROW_W]);
              state       <= S_SLOT;
            end
            OP_PROFILE_WRITE: begin
              if (profile_valid) begin
                slot_target <= TARGET_PROFILE;
                slot_row    <= ROW_W'(index[PROFILE_INDEX_W-1:0]);
                state       <= S_SLOT;
              end else begin
                result <= RESULT_INVALID;
                state  <= S_DONE;
              end
            end
            default: begin
              result <= RESULT_INVALID;
              state  <= S_DONE;
            end
          endcase
        end

        // shadow probe
        S_HASH: begin
          state <= S_READ;
        end

        S_READ: begin
          state <= S_WAIT;
        end

        S_WAIT: begin
          state <= S_LOAD;
        end

        S_LOAD: begin
          state <= S_EVAL;
        end

        S_EVAL: begin
          case (phase)
            PHASE_HOME: begin
              state <= S_DECIDE;
            end
            PHASE_CANDIDATE: begin
              phase       <= PHASE_LEVEL2;
              search_half <= 1'b0;
              state       <= S_HASH;
            end
            PHASE_LEVEL1: begin
              if (free_found) begin
                key_entry  <= entry;
                inner_way  <= free_way;
                inner_row  <= probe_rows[free_way];
                inner_half <= free_half;
                step       <= STEP_INNER;
                result     <= RESULT_ADDED;
                state      <= S_WRITE_SETUP;
              end else if (entry != 3'd7) begin
                entry <= entry_after;
                state <= S_HASH;
              end else begin
                entry       <= '0;
                search_way  <= 2'd1;
                search_half <= 1'b0;
                phase       <= PHASE_CANDIDATE;
                state       <= S_HASH;
              end
            end
            default: begin
              if (free_found) begin
                key_entry  <= entry;
                inner_way  <= search_way;
                inner_row  <= candidate_row;
                inner_half <= search_half;
                outer_way  <= free_way;
                outer_row  <= probe_rows[free_way];
                outer_half <= free_half;
                step       <= STEP_OUTER;
                result     <= RESULT_ADDED;
                state      <= S_WRITE_SETUP;
              end else if (!search_half) begin
                search_half <= 1'b1;
                state       <= S_HASH;
              end else if (!way_after[2]) begin
                search_way <= way_after[1:0];
                phase      <= PHASE_CANDIDATE;
                state      <= S_HASH;
              end else if (entry != 3'd7) begin
                entry      <= entry_after;
                search_way <= first_way_after;
                phase      <= PHASE_CANDIDATE;
                state      <= S_HASH;
              end else begin
                result <= RESULT_FULL;
                state  <= S_DONE;
              end
            end
          endcase
        end

        // home bucket outcome
        S_DECIDE: begin
          if (|home_match) begin
            key_entry <= match_entry;
            step      <= STEP_KEY;
            result    <= is_delete ? RESULT_DELETED : RESULT_UPDATED;
            state     <= S_WRITE_SETUP;
          end else if (is_delete) begin
            result <= RESULT_ABSENT;
            state  <= S_DONE;
          end else if (|home_free) begin
            key_entry <= free_entry;
            step      <= STEP_KEY;
            result    <= RESULT_ADDED;
            state     <= S_WRITE_SETUP;
          end else begin
            entry <= '0;
            phase <= PHASE_LEVEL1;
            state <= S_HASH;
          end
        end

        // IP row write
        S_WRITE_SETUP: begin
          slot_row_write <= 1'b1;
          case (step)
            STEP_OUTER: begin
              slot_target <= TARGET_IP0 + 4'(outer_way);
              slot_row    <= outer_row;
              slot_half   <= outer_half;
              slot_inject <= 1'b0;
            end
            STEP_INNER: begin
              slot_target <= TARGET_IP0 + 4'(inner_way);
              slot_row    <= inner_row;
              slot_half   <= inner_half;
              slot_inject <= 1'b0;
            end
            default: begin
              slot_target <= TARGET_IP0 + 4'(key_entry[2:1]);
              slot_row    <= home_rows[key_entry[2:1]];
              slot_half   <= key_entry[0];
              slot_inject <= is_insert;
            end
          endcase
          state <= S_WRITE_READ;
        end

        S_WRITE_READ: begin
          state <= S_WRITE_WAIT;
        end

        S_WRITE_WAIT: begin
          state <= S_WRITE_LOAD;
        end

        S_WRITE_LOAD: begin
          state <= S_SLOT;
        end

        // broadcast, once the pacer allows it
        S_SLOT: begin
          if (slot_ready) begin
            if (!slot_row_write) begin
              state <= S_DONE;
            end else if (step == STEP_OUTER) begin
              step  <= STEP_INNER;
              state <= S_WRITE_SETUP;
            end else if (step == STEP_INNER) begin
              step  <= STEP_KEY;
              state <= S_WRITE_SETUP;
            end else if (mac_update && ((result == RESULT_ADDED) || (result == RESULT_DELETED))) begin
              state <= S_ALIAS_READ;
            end else begin
              state <= S_DONE;
            end
          end
        end

        // alias record and MAC entry
        S_ALIAS_READ: begin
          state <= S_ALIAS_WAIT;
        end

        S_ALIAS_WAIT: begin
          state <= S_ALIAS_LOAD;
        end

        S_ALIAS_LOAD: begin
          state <= S_ALIAS_WRITE;
        end

        S_ALIAS_WRITE: begin
          state <= S_MAC_ENCODE;
        end

        S_MAC_ENCODE: begin
          slot_target    <= TARGET_MAC0 + 4'(mac_way);
          slot_row       <= mac_row;
          slot_row_write <= 1'b0;
          slot_inject    <= is_mac_write;
          state          <= S_SLOT;
        end

        S_DONE: begin
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end

      endcase
    end
  end

endmodule
