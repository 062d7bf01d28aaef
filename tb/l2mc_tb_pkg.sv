// ---------------------------------------------------------------------------
// l2mc_tb_pkg.sv : scoreboard tables and command model
// ---------------------------------------------------------------------------

package l2mc_tb_pkg;

  import l2mc_pkg::*;

  // ===========================================================================
  // Scoreboard tables
  // ===========================================================================

  // The model lives in a class so that the simulator compiles each function
  // once rather than at every call.
  class l2mc_tb_tables;

    // =========================================================================
    // Tables
    // =========================================================================

    // lane copy
    bit [127:0] ip_rows     [4][256];
    bit [63:0]  mac_rows    [2][256];
    bit [63:0]  vlan_rows   [2][256];
    bit [63:0]  mask_rows   [1024];
    bit [63:0]  profiles    [PROFILES];

    // update partition
    bit [127:0] shadow      [4][256];
    bit [15:0]  alias_rec   [2][256];
    bit [15:0]  inject;

    // rows before the last command
    bit [127:0] prior_rows  [int];

    // last command
    int         last_slots;
    int         last_level;
    bit [39:0]  last_moved  [$];

    // =========================================================================
    // Entry words
    // =========================================================================

    function bit [63:0] slot_word(bit [127:0] row, int slot);
      return slot ? row[127:64] : row[63:0];
    endfunction

    function bit [63:0] ip_word(bit [39:0] key, bit [9:0] index);
      return ecc_encode({6'd0, 1'b1, index, key});
    endfunction

    function bit [63:0] mac_word(bit [34:0] key, bit [9:0] index, bit [5:0] count, bit valid);
      return ecc_encode({5'd0, valid, count, index, key});
    endfunction

    // =========================================================================
    // SEC-DED check
    // =========================================================================

    function void ecc_check(input bit [63:0] word, output bit [56:0] data,
                                      output bit single, output bit double);
      bit [5:0] syndrome;
      for (int j = 0; j < 6; j++) begin
        syndrome[j] = ^(word & l2mc_tables_pkg::WORD_MASK[j]);
      end
      single = ^word;
      double = (syndrome != 0) && !single;
      data   = word[56:0];
      if (single) begin
        for (int i = 0; i < ECC_DATA_W; i++) begin
          if (l2mc_tables_pkg::DATA_POS[i] == syndrome) begin
            data[i] = ~data[i];
          end
        end
      end
    endfunction

    // =========================================================================
    // Hashes and key search
    // =========================================================================

    function int ip_row(int way, bit [39:0] key);
      return int'(ip_bucket(way, key));
    endfunction

    function int mac_row(int way, bit [34:0] key);
      return int'(mac_bucket(way, key));
    endfunction

    function bit [31:0] ip_hashes(bit [39:0] key);
      return {8'(ip_row(3, key)), 8'(ip_row(2, key)), 8'(ip_row(1, key)), 8'(ip_row(0, key))};
    endfunction

    function bit [31:0] mac_hashes(bit [39:0] key);
      return {16'd0, 8'(mac_row(1, key[34:0])), 8'(mac_row(0, key[34:0]))};
    endfunction

    // A key whose hashes equal target in the bits of care, changing only the
    // bits of start named in free. The hashes are linear, so this is a
    // GF(2) system solved by elimination.
    function bit solve_key(input bit is_mac, input bit [31:0] care, input bit [31:0] target,
                                     input bit [39:0] start, input bit [39:0] free, output bit [39:0] key);
      bit [31:0] basis     [32];
      bit [39:0] combine   [32];
      bit        has       [32];
      bit [31:0] vector;
      bit [39:0] change;
      bit        placed;
      for (int b = 0; b < 32; b++) begin
        has[b] = 1'b0;
      end
      for (int j = 0; j < 40; j++) begin
        if (free[j]) begin
          vector = (is_mac ? mac_hashes(40'd1 << j) : ip_hashes(40'd1 << j)) & care;
          change = 40'd1 << j;
          placed = 1'b0;
          for (int b = 31; b >= 0; b--) begin
            if (!placed && vector[b]) begin
              if (has[b]) begin
                vector = vector ^ basis[b];
                change = change ^ combine[b];
              end else begin
                basis[b]   = vector;
                combine[b] = change;
                has[b]     = 1'b1;
                placed     = 1'b1;
              end
            end
          end
        end
      end
      vector = ((is_mac ? mac_hashes(start) : ip_hashes(start)) ^ target) & care;
      change = '0;
      for (int b = 31; b >= 0; b--) begin
        if (vector[b]) begin
          if (!has[b]) begin
            return 1'b0;
          end
          vector = vector ^ basis[b];
          change = change ^ combine[b];
        end
      end
      key = start ^ change;
      return 1'b1;
    endfunction

    // =========================================================================
    // Rows and entries
    // =========================================================================

    function bit [127:0] current_row(int target, int row);
      if (target < 4) begin
        return ip_rows[target][row];
      end else if (target < 6) begin
        return {64'd0, mac_rows[target - 4][row]};
      end else if (target < 8) begin
        return {64'd0, vlan_rows[target - 6][row]};
      end else if (target < 12) begin
        return {64'd0, mask_rows[(target - 8) * 256 + row]};
      end
      return {64'd0, profiles[row]};
    endfunction

    function bit [127:0] read_row(int target, int row, bit old);
      if (old && prior_rows.exists(target * 256 + row)) begin
        return prior_rows[target * 256 + row];
      end
      return current_row(target, row);
    endfunction

    function void broadcast(int target, int row, bit [127:0] data);
      if (!prior_rows.exists(target * 256 + row)) begin
        prior_rows[target * 256 + row] = current_row(target, row);
      end
      if (target < 4) begin
        ip_rows[target][row] = data;
      end else if (target < 6) begin
        mac_rows[target - 4][row] = data[63:0];
      end else if (target < 8) begin
        vlan_rows[target - 6][row] = data[63:0];
      end else if (target < 12) begin
        mask_rows[(target - 8) * 256 + row] = data[63:0];
      end else begin
        profiles[row] = data[63:0];
      end
      last_slots++;
    endfunction

    function new();
      inject = '0;
      clear();
    endfunction

    // core reset
    function void clear();
      for (int row = 0; row < 256; row++) begin
        for (int way = 0; way < 4; way++) begin
          ip_rows[way][row] = '0;
          shadow[way][row]  = '0;
        end
        for (int way = 0; way < 2; way++) begin
          mac_rows[way][row]  = '0;
          vlan_rows[way][row] = '0;
          alias_rec[way][row] = '0;
        end
      end
      for (int index = 0; index < 1024; index++) begin
        mask_rows[index] = '0;
      end
      for (int index = 0; index < PROFILES; index++) begin
        profiles[index] = '0;
      end
      prior_rows.delete();
      last_moved.delete();
      last_slots = 0;
      last_level = -1;
    endfunction

    function bit [63:0] inject_mask();
      bit [63:0] mask;
      mask = '0;
      if (inject[6]) begin
        mask[inject[5:0]] = ~mask[inject[5:0]];
      end
      if (inject[14]) begin
        mask[inject[13:8]] = ~mask[inject[13:8]];
      end
      return mask;
    endfunction

    // =========================================================================
    // Commands
    // =========================================================================

    function void write_ip_slot(int way, int row, int slot, bit [63:0] word, bit injected);
      bit [127:0] lane_row;
      if (slot) begin
        shadow[way][row][127:64] = word;
      end else begin
        shadow[way][row][63:0] = word;
      end
      lane_row = shadow[way][row];
      if (injected) begin
        if (slot) begin
          lane_row[127:64] = word ^ inject_mask();
        end else begin
          lane_row[63:0] = word ^ inject_mask();
        end
      end
      broadcast(way, row, lane_row);
    endfunction

    function int free_slot(int way, int row);
      for (int slot = 0; slot < 2; slot++) begin
        if (!slot_word(shadow[way][row], slot)[IP_VALID_BIT]) begin
          return slot;
        end
      end
      return -1;
    endfunction

    function void move_entry(int from_way, int from_row, int from_slot, int to_way, int to_row, int to_slot);
      bit [63:0] word;
      word = slot_word(shadow[from_way][from_row], from_slot);
      last_moved.push_back(word[39:0]);
      write_ip_slot(to_way, to_row, to_slot, word, 1'b0);
    endfunction

    function void alias_update(bit way, bit [34:0] key, int delta);
      int row;
      int count;
      row   = mac_row(way, key);
      count = int'(alias_rec[way][row][5:0]) + delta;
      count = count < 0 ? 0 : (count > 63 ? 63 : count);
      alias_rec[way][row][5:0] = 6'(count);
      broadcast(4 + way, row, {64'd0, mac_word(key, alias_rec[way][row][15:6], 6'(count), 1'b1)});
    endfunction

    function bit [3:0] ip_insert(bit [39:0] key, bit [9:0] index, bit way, bit mac_update);
      int        rows [4];
      bit [63:0] word;
      bit [39:0] resident;
      int        target_row;
      int        free;
      int        candidate_way  [$];
      int        candidate_slot [$];
      int        candidate_to   [$];
      int        candidate_row  [$];
      for (int w = 0; w < 4; w++) begin
        rows[w] = ip_row(w, key);
      end

      // key present: rewrite in place
      for (int w = 0; w < 4; w++) begin
        for (int s = 0; s < 2; s++) begin
          word = slot_word(shadow[w][rows[w]], s);
          if (word[IP_VALID_BIT] && word[39:0] == key) begin
            write_ip_slot(w, rows[w], s, ip_word(key, index), 1'b1);
            return RESULT_UPDATED;
          end
        end
      end

      // first free slot
      for (int w = 0; w < 4; w++) begin
        free = free_slot(w, rows[w]);
        if (free >= 0) begin
          last_level = 0;
          write_ip_slot(w, rows[w], free, ip_word(key, index), 1'b1);
          if (mac_update) begin
            alias_update(way, {key[39:28], key[22:0]}, 1);
          end
          return RESULT_ADDED;
        end
      end

      // level 1
      for (int w = 0; w < 4; w++) begin
        for (int s = 0; s < 2; s++) begin
          resident = slot_word(shadow[w][rows[w]], s)[39:0];
          for (int v = 0; v < 4; v++) begin
            if (v != w) begin
              target_row = ip_row(v, resident);
              free = free_slot(v, target_row);
              if (free >= 0) begin
                last_level = 1;
                move_entry(w, rows[w], s, v, target_row, free);
                write_ip_slot(w, rows[w], s, ip_word(key, index), 1'b1);
                if (mac_update) begin
                  alias_update(way, {key[39:28], key[22:0]}, 1);
                end
                return RESULT_ADDED;
              end
              candidate_way.push_back(w);
              candidate_slot.push_back(s);
              candidate_to.push_back(v);
              candidate_row.push_back(target_row);
            end
          end
        end
      end

      // level 2
      for (int c = 0; c < candidate_way.size(); c++) begin
        for (int t = 0; t < 2; t++) begin
          resident = slot_word(shadow[candidate_to[c]][candidate_row[c]], t)[39:0];
          for (int u = 0; u < 4; u++) begin
            if (u != candidate_to[c]) begin
              target_row = ip_row(u, resident);
              free = free_slot(u, target_row);
              if (free >= 0) begin
                last_level = 2;
                move_entry(candidate_to[c], candidate_row[c], t, u, target_row, free);
                move_entry(candidate_way[c], rows[candidate_way[c]], candidate_slot[c],
                           candidate_to[c], candidate_row[c], t);
                write_ip_slot(candidate_way[c], rows[candidate_way[c]], candidate_slot[c], ip_word(key, index), 1'b1);
                if (mac_update) begin
                  alias_update(way, {key[39:28], key[22:0]}, 1);
                end
                return RESULT_ADDED;
              end
            end
          end
        end
      end
      return RESULT_FULL;
    endfunction

    function bit [3:0] ip_delete(bit [39:0] key, bit way, bit mac_update);
      int        row;
      bit [63:0] word;
      for (int w = 0; w < 4; w++) begin
        row = ip_row(w, key);
        for (int s = 0; s < 2; s++) begin
          word = slot_word(shadow[w][row], s);
          if (word[IP_VALID_BIT] && word[39:0] == key) begin
            write_ip_slot(w, row, s, 64'd0, 1'b0);
            if (mac_update) begin
              alias_update(way, {key[39:28], key[22:0]}, -1);
            end
            return RESULT_DELETED;
          end
        end
      end
      return RESULT_ABSENT;
    endfunction

    // one command
    function bit [3:0] command(bit [3:0] op, bit way, bit mac_update, bit [9:0] index,
                                        bit [31:0] data0, bit [31:0] data1);
      bit [34:0] key;
      int        row;
      prior_rows.delete();
      last_moved.delete();
      last_slots = 0;
      last_level = -1;
      case (op)
        OP_IP_INSERT: begin
          return ip_insert({data1[11:0], data0[27:0]}, data1[25:16], way, mac_update);
        end
        OP_IP_DELETE: begin
          return ip_delete({data1[11:0], data0[27:0]}, way, mac_update);
        end
        OP_MAC_WRITE: begin
          key = {data1[11:0], data0[22:0]};
          row = mac_row(way, key);
          alias_rec[way][row] = {data1[25:16], data1[31:26]};
          broadcast(4 + way, row, {64'd0, mac_word(key, data1[25:16], data1[31:26], data0[31]) ^ inject_mask()});
          return RESULT_WRITTEN;
        end
        OP_VLAN_WRITE: begin
          broadcast(6 + index[8], index[7:0], {64'd0, data1, data0});
          return RESULT_WRITTEN;
        end
        OP_MASK_WRITE: begin
          broadcast(8 + index[9:8], index[7:0], {64'd0, data1, data0});
          return RESULT_WRITTEN;
        end
        OP_PROFILE_WRITE: begin
          if (index[4:0] >= PROFILES) begin
            return RESULT_INVALID;
          end
          broadcast(12, index[4:0], {64'd0, data1, data0});
          return RESULT_WRITTEN;
        end
        default: begin
          return RESULT_INVALID;
        end
      endcase
    endfunction

    // shadow place: way * 512 + row * 2 + slot
    function int find_entry(bit [39:0] key);
      int        row;
      bit [63:0] word;
      for (int w = 0; w < 4; w++) begin
        row = ip_row(w, key);
        for (int s = 0; s < 2; s++) begin
          word = slot_word(shadow[w][row], s);
          if (word[IP_VALID_BIT] && word[39:0] == key) begin
            return w * 512 + row * 2 + s;
          end
        end
      end
      return -1;
    endfunction

    // =========================================================================
    // Lookup
    // =========================================================================

    // Result bits 67:0 of a request. The old flags read the IP rows, the MAC
    // rows and the other tables as they were before the last command.
    function bit [67:0] lookup(input bit [65:0] request, input bit ip_old, input bit mac_old,
                                         input bit other_old, output bit corrected);
      bit [39:0]  key;
      bit [34:0]  mac_key;
      bit [11:0]  vlan;
      bit [127:0] row;
      bit [63:0]  word;
      bit [56:0]  data;
      bit         single;
      bit         double;
      bit         ecc;
      bit         ip_hit;
      bit         mac_hit;
      bit [9:0]   ip_index;
      bit [9:0]   mac_index;
      bit [5:0]   count;
      bit [7:0]   vlan_byte;
      bit [63:0]  router;
      bit [63:0]  mask;
      bit [1:0]   hit_class;
      bit         aliased;

      vlan      = request[REQ_VLAN_LSB +: 12];
      key       = {vlan, request[27:0]};
      mac_key   = {vlan, request[22:0]};
      corrected = 1'b0;
      ecc       = 1'b0;
      ip_hit    = 1'b0;
      mac_hit   = 1'b0;
      ip_index  = '0;
      mac_index = '0;
      count     = '0;

      for (int w = 0; w < 4; w++) begin
        row = read_row(w, ip_row(w, key), ip_old);
        for (int s = 0; s < 2; s++) begin
          ecc_check(slot_word(row, s), data, single, double);
          corrected = corrected | single;
          ecc       = ecc | double;
          if (!double && !ip_hit && data[IP_VALID_BIT] && data[39:0] == key) begin
            ip_hit   = 1'b1;
            ip_index = data[IP_INDEX_LSB +: 10];
          end
        end
      end

      for (int m = 0; m < 2; m++) begin
        word = read_row(4 + m, mac_row(m, mac_key), mac_old)[63:0];
        ecc_check(word, data, single, double);
        corrected = corrected | single;
        ecc       = ecc | double;
        if (!double && !mac_hit && data[MAC_VALID_BIT] && data[34:0] == mac_key) begin
          mac_hit   = 1'b1;
          mac_index = data[MAC_INDEX_LSB +: 10];
          count     = data[MAC_COUNT_LSB +: 6];
        end
      end

      vlan_byte = read_row(6 + vlan[11], vlan[10:3], other_old)[8 * vlan[2:0] +: 8];
      router    = vlan_byte[7:3] < PROFILES ? read_row(12, vlan_byte[7:3], other_old)[63:0] : 64'd0;
      aliased   = 1'b0;
      if (ip_hit) begin
        hit_class = CLASS_IP;
        mask      = read_row(8 + ip_index[9:8], ip_index[7:0], other_old)[63:0] | router;
      end else if (mac_hit) begin
        hit_class = CLASS_MAC;
        mask      = read_row(8 + mac_index[9:8], mac_index[7:0], other_old)[63:0] | router;
        aliased   = count >= 2;
      end else begin
        hit_class = CLASS_MISS;
        case (vlan_byte[2:0])
          FLOOD_ROUTER: mask = router;
          FLOOD_ALL:    mask = '1;
          default:      mask = '0;
        endcase
      end
      mask[request[REQ_SRC_LSB +: 6]] = 1'b0;
      return {ecc, aliased, hit_class, mask};
    endfunction

  endclass

endpackage
