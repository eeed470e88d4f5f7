// Tehachapi-EBC top-level testbench
`timescale 1ns/1ps
module tehachapi_ebc_tb;

  import ebc_pkg::*;
  import ebc_ref_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int POWER_UP_SETTLE = 6;
  localparam int IDLE_LIMIT = 20000;
  localparam int MAX_ERRORS = 40;
  localparam int WORKLOAD_FRAMES = 6;
  localparam int FULL_ROW_RECORDS = 64;
  localparam int FULL_ROW_SLOTS = (ROW_SLOTS * 9 + 9) / 10;
  localparam int WALK_RECORDS = EDGES / (PARTITIONS * ROWS);
  localparam int ROWS_PER_LANE = ROWS / LANES;
  localparam int WALK_ENTRIES = FIFO_DEPTH - 1;
  localparam int WALK_FRAME_LIMIT = 96;
  localparam int EVEN_SPREAD_LIMIT = 64;
  localparam int BLOCKED_RECORDS = 6;
  localparam int BLOCKED_BRICKS = 100;
  localparam int BLOCKED_LIMIT = BLOCKED_RECORDS * BLOCKED_BRICKS / 2;
  localparam int HAZARD_LIMIT = 3000;
  localparam int HAZARD_LATE_PERCENT = 25;
  localparam byte HAZARD_HIT = 1;
  localparam byte HAZARD_INVERTED = 2;
  localparam int HEADER_ROW_RECORDS = 32;
  localparam int HOLD_CYCLES = 200;
  localparam int RELEASE_LIMIT = 8;
  localparam int RESULT_SETTLE = 64;

  typedef struct {
    int unsigned bricks_min;
    int unsigned bricks_max;
    int unsigned quads_min;
    int unsigned quads_max;
    int unsigned bits_max;
    int unsigned zero_percent;
    int unsigned dense_percent;
    int residue;
  } shape_t;

  // One group of the hit-then-empty layout
  class hazard_group;
    int unsigned part;
    int unsigned row;
    edge_record load;
    edge_record hit;
    edge_record clear;
    int unsigned empty_id[$];
  endclass

  // Stimulus, store layout and packet building
  // Everything here takes no simulation time. It lives in a class so that the
  // simulator keeps one copy of it instead of inlining it into every caller.
  class stimulus;
    ebc_model model;
    store_image image;
    int unsigned id_pool[$];
    int unsigned row_ids [PARTITIONS][ROWS][$];
    int unsigned plan [PARTITIONS][ROWS];
    brick_t obstacle [BRICKS];
    beat_t packet_out[$];
    beat_t cut_load[$];
    bit header_noise;
    bit first_hit;
    int unsigned last_tag;
    int unsigned configs_accepted;
    longint unsigned beats_accepted;
    logic [3:0] previous_opcode;
    string problems[$];
    longint unsigned frame_written [int unsigned];
    longint unsigned frame_beat_at[$];

    // Hit-then-empty groups
    hazard_group groups[$];

    // Single-bit walk state
    int unsigned walk_brick[$];
    logic [3:0] walk_mask[$];
    int unsigned walk_offset[$];
    longint unsigned walk_issued;
    bit walk_entry_hit [WALK_ENTRIES][BRICK_BITS];
    bit walk_align_hit [4][8][QUAD_BITS];
    bit walk_pick_hit [4][4][QUAD_BITS];
    bit walk_bank_hit [BANKS][BRICK_BITS];

    function new();
      model = new();
      image = new();
      header_noise = 1'b1;
      first_hit = 1'b0;
      last_tag = random_below(256);
      configs_accepted = 0;
      beats_accepted = 0;
      previous_opcode = '0;
      reset_ids();
      plan_zero();
    endfunction

    // Edge IDs, unique across the store
    function void reset_ids();
      int unsigned order[$];
      for (int i = 0; i < EDGES; i++) begin
        order.push_back(i);
      end
      id_pool.delete();
      while (order.size() != 0) begin
        int unsigned pick = random_below(order.size());
        id_pool.push_back(order[pick]);
        order.delete(pick);
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          row_ids[p][r].delete();
        end
      end
    endfunction

    function int unsigned take_id();
      if (id_pool.size() == 0) begin
        problems.push_back("bench ran out of edge IDs");
        return 0;
      end
      return id_pool.pop_front();
    endfunction

    // Empty a row of the image and free its IDs
    function void clear_row(int unsigned part, int unsigned row);
      while (row_ids[part][row].size() != 0) begin
        id_pool.push_back(row_ids[part][row].pop_front());
      end
      image.restart_row(part, row);
    endfunction

    function void clear_all_rows();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          clear_row(p, r);
        end
      end
    endfunction

    // Record forms
    function shape_t shape(int unsigned bricks_min, int unsigned bricks_max, int unsigned quads_min,
                           int unsigned quads_max, int unsigned bits_max, int unsigned zero_percent,
                           int unsigned dense_percent, int residue);
      shape_t result;
      result.bricks_min = bricks_min;
      result.bricks_max = bricks_max;
      result.quads_min = quads_min;
      result.quads_max = quads_max;
      result.bits_max = bits_max;
      result.zero_percent = zero_percent;
      result.dense_percent = dense_percent;
      result.residue = residue;
      return result;
    endfunction

    function brick_t make_brick(shape_t form, bit dense);
      brick_t data = '0;
      int unsigned quads = random_range(form.quads_min, form.quads_max);
      int unsigned order[$] = '{0, 1, 2, 3};
      for (int i = 0; i < quads; i++) begin
        int unsigned pick = random_below(order.size());
        int unsigned q = order[pick];
        order.delete(pick);
        data[64*q +: 64] = dense ? (random64() | 64'd1) : sparse_quad(random_range(1, form.bits_max));
      end
      return data;
    endfunction

    function edge_record make_record(int unsigned id, shape_t form);
      edge_record record = new(id);
      int unsigned bricks = random_range(form.bricks_min, form.bricks_max);
      bit dense = chance(form.dense_percent);
      for (int i = 0; i < bricks; i++) begin
        int unsigned index = (form.residue < 0) ? random_below(BRICKS) : 4 * random_below(BRICKS / 4) + form.residue;
        if (chance(form.zero_percent)) begin
          record.add_brick(index, '0);
        end else begin
          record.add_brick(index, make_brick(form, dense));
        end
      end
      return record;
    endfunction

    function bit place(int unsigned part, int unsigned row, edge_record record);
      if (!image.place(part, row, record)) begin
        return 1'b0;
      end
      row_ids[part][row].push_back(record.edge_id);
      return 1'b1;
    endfunction

    // Append records to a row, stopping early when it is full
    function int unsigned fill_row(int unsigned part, int unsigned row, int unsigned count, shape_t form);
      int unsigned placed = 0;
      for (int i = 0; i < count; i++) begin
        int unsigned id = take_id();
        if (!place(part, row, make_record(id, form))) begin
          id_pool.push_front(id);
          break;
        end
        placed += 1;
      end
      return placed;
    endfunction

    function void build_rows(int unsigned count, shape_t form);
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          clear_row(p, r);
          void'(fill_row(p, r, count, form));
        end
      end
    endfunction

    // Fill a row to at least 90% with ordinary records
    function void fill_full_row(int unsigned part, int unsigned row);
      int unsigned tries = 0;
      do begin
        clear_row(part, row);
        void'(fill_row(part, row, FULL_ROW_RECORDS, shape(8, 12, 1, 3, 3, 0, 0, -1)));
        tries += 1;
      end while ((image.records[part][row] != FULL_ROW_RECORDS || image.used[part][row] < FULL_ROW_SLOTS) && tries < 50);
      if (image.used[part][row] < FULL_ROW_SLOTS) begin
        problems.push_back($sformatf("partition %0d row %0d could not be filled to 90%%", part, row));
      end
    endfunction

    // Rows of many records, most of them empty
    function void build_empty_runs();
      clear_all_rows();
      reset_ids();
      void'(fill_row(0, 0, 10, shape(1, 1, 1, 1, 2, 0, 0, -1)));
      void'(fill_row(0, 0, 200, shape(0, 0, 0, 0, 1, 0, 0, -1)));
      void'(fill_row(0, 0, 45, shape(0, 2, 1, 2, 2, 10, 0, -1)));
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (p != 0 || r != 0) begin
            void'(fill_row(p, r, 2, shape(1, 2, 1, 2, 2, 0, 0, -1)));
            void'(fill_row(p, r, 26, shape(0, 0, 0, 0, 1, 0, 0, -1)));
            void'(fill_row(p, r, 2, shape(1, 2, 1, 2, 2, 0, 0, -1)));
          end
        end
      end
      if (image.records[0][0] != 255) begin
        problems.push_back($sformatf("bench placed %0d records in partition 0 row 0", image.records[0][0]));
      end
    endfunction

    // Record of exactly the given length (1 to 641 slots)
    function edge_record exact_record(int unsigned id, int unsigned slots);
      edge_record record = new(id);
      int unsigned body = slots - 1;
      int unsigned bricks = (body + 4) / 5;
      int unsigned quads = body - bricks;
      for (int i = 0; i < bricks; i++) begin
        brick_t data = '0;
        int unsigned count = (quads > 4) ? 4 : quads;
        int unsigned order[$] = '{0, 1, 2, 3};
        quads -= count;
        for (int k = 0; k < count; k++) begin
          int unsigned pick = random_below(order.size());
          data[64*order[pick] +: 64] = sparse_quad(random_range(1, 3));
          order.delete(pick);
        end
        record.add_brick(random_below(BRICKS), data);
      end
      return record;
    endfunction

    // Fill a row up to its last slot
    function void fill_row_exactly(int unsigned part, int unsigned row);
      while (image.used[part][row] < ROW_SLOTS) begin
        int unsigned left = ROW_SLOTS - image.used[part][row];
        void'(place(part, row, exact_record(take_id(), (left > 641) ? 641 : left)));
      end
    endfunction

    // Smoke layout: records of every form in every row
    function void build_smoke_rows();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          edge_record record;
          clear_row(p, r);
          void'(place(p, r, make_record(take_id(), shape(0, 0, 0, 0, 1, 0, 0, -1))));
          void'(fill_row(p, r, 2, shape(1, 2, 1, 4, 4, 0, 0, -1)));
          void'(fill_row(p, r, 2, shape(3, 8, 0, 4, 6, 20, 30, -1)));
          record = new(take_id());
          record.add_brick(5, '0);
          record.add_brick(5, make_brick(shape(0, 0, 4, 4, 3, 0, 0, -1), 1'b0));
          record.add_brick(5, make_brick(shape(0, 0, 1, 1, 3, 0, 0, -1), 1'b0));
          void'(place(p, r, record));
        end
      end

      // Add a record of 128 bricks, and fill one row to its last slot
      void'(place(0, 0, exact_record(take_id(), 1 + 128 + 128 + random_below(100))));
      fill_row_exactly(3, 1);
      if (image.used[3][1] != ROW_SLOTS || image.used[0][0] < 257) begin
        problems.push_back("smoke layout did not reach its sizes");
      end
    endfunction

    // Random layout of one row, from empty records to 128 bricks
    function void random_layout(int unsigned part, int unsigned row);
      int unsigned count = random_below(36);
      clear_row(part, row);
      for (int i = 0; i < count; i++) begin
        int unsigned kind = random_below(100);
        shape_t form;
        if (kind < 40) begin
          form = shape(0, 3, 1, 4, 6, 5, 20, -1);
        end else if (kind < 80) begin
          form = shape(4, 16, 1, 4, 6, 5, 20, -1);
        end else if (kind < 96) begin
          form = shape(17, 60, 1, 3, 4, 5, 10, -1);
        end else begin
          form = shape(61, 128, 1, 4, 3, 5, 0, -1);
        end
        if (fill_row(part, row, 1, form) == 0) begin
          break;
        end
      end
    endfunction

    // Give every record of a row a new edge ID and new quads
    // The layout stays, so a load of the row cut at any beat leaves only
    // whole records, new ones ahead of the cut and old ones behind it.
    function void relabel_row(int unsigned part, int unsigned row);
      int unsigned old_ids[$] = row_ids[part][row];
      int unsigned start = 0;
      row_ids[part][row].delete();
      for (int k = 0; k < image.records[part][row]; k++) begin
        slot_t header = image.slot[part][row][start];
        int unsigned id = take_id();
        int unsigned slot = start + 1;
        header[HDR_EDGE_LSB +: EDGE_BITS] = EDGE_BITS'(id);
        image.slot[part][row][start] = header;
        row_ids[part][row].push_back(id);
        for (int i = 0; i < header[HDR_COUNT_LSB +: 8]; i++) begin
          logic [3:0] mask = image.slot[part][row][slot][DESC_MASK_LSB +: 4];
          slot += 1;
          for (int q = 0; q < 4; q++) begin
            if (mask[q]) begin
              image.slot[part][row][slot] ^= sparse_quad(random_range(1, 4));
              slot += 1;
            end
          end
        end
        start += header[HDR_LENGTH_LSB +: HDR_LENGTH_BITS];
      end

      // Free the old IDs only now, so that no new record reuses one
      foreach (old_ids[i]) begin
        id_pool.push_back(old_ids[i]);
      end
    endfunction

    // Record of four slots, one brick with two quads of zeros or ones
    // It fills exactly one beat of a load from an even pair, the header and
    // descriptor in the low pair and the two quads in the high pair.
    function edge_record beat_record(int unsigned id, int unsigned index, logic [3:0] mask, bit ones);
      edge_record record = new(id);
      record.brick_index.push_back(index);
      record.quad_mask.push_back(mask);
      record.brick.push_back(ones ? '1 : '0);
      return record;
    endfunction

    function logic [3:0] two_quad_mask();
      logic [3:0] masks [6] = '{4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100};
      return masks[random_below(6)];
    endfunction

    // Bank walk records
    // Each brick index b owns the two bits b and b+128, the obstacle brick b is every
    // bit except its own two, and clear edge bricks use only their own bits, so a brick
    // returned from any other index or bank turns a clear edge blocked.
    function edge_record bank_walk_record(int unsigned id, int unsigned bricks, bit hits);
      edge_record record = new(id);
      int unsigned residue = random_below(4);
      int unsigned hit_at = random_below(bricks);
      for (int i = 0; i < bricks; i++) begin
        int unsigned index;
        brick_t data = '0;
        if (i != 0) begin
          residue = (residue + random_range(1, 3)) % 4;
        end
        index = 4 * random_below(BRICKS / 4) + residue;
        case (random_below(3))
          0: data[index] = 1'b1;
          1: data[index + 128] = 1'b1;
          default: begin
            data[index] = 1'b1;
            data[index + 128] = 1'b1;
          end
        endcase
        if (hits && i == hit_at) begin
          int unsigned other;
          do begin
            other = random_below(BRICK_BITS);
          end while (other == index || other == index + 128);
          data[other] = 1'b1;
        end
        record.add_brick(index, data);
      end
      return record;
    endfunction

    function void build_bank_walk_rows();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          clear_row(p, r);
          for (int i = 0; i < 8; i++) begin
            void'(place(p, r, bank_walk_record(take_id(), random_range(6, 16), chance(25))));
          end
        end
      end
    endfunction

    function void bank_walk_frame();
      for (int b = 0; b < BRICKS; b++) begin
        obstacle[b] = '1;
        obstacle[b][b] = 1'b0;
        obstacle[b][b + 128] = 1'b0;
      end
    endfunction

    // Single-bit walk layout
    // Every row holds the same records of one brick each, with all-ones quads
    // under a random mask, so that every lane issues exactly one brick per
    // record and its brick FIFO entries follow the issue count from reset.
    function void build_walk_rows();
      int unsigned order[$];
      clear_all_rows();
      reset_ids();
      walk_brick.delete();
      walk_mask.delete();
      walk_offset.delete();
      walk_issued = 0;
      for (int b = 0; b < BRICKS; b++) begin
        order.push_back(b);
      end
      for (int k = 0; k < WALK_RECORDS; k++) begin
        int unsigned pick = random_below(order.size());
        int unsigned offset = (image.used[0][0] + 1) % 8;
        logic [3:0] mask = pick_walk_mask(offset);
        brick_t data = '0;
        for (int q = 0; q < 4; q++) begin
          if (mask[q]) begin
            data[64*q +: 64] = '1;
          end
        end
        walk_brick.push_back(order[pick]);
        walk_mask.push_back(mask);
        walk_offset.push_back(offset);
        order.delete(pick);
        for (int p = 0; p < PARTITIONS; p++) begin
          for (int r = 0; r < ROWS; r++) begin
            edge_record record = new(take_id());
            record.add_brick(walk_brick[k], data);
            void'(place(p, r, record));
          end
        end
      end
    endfunction

    // Pick the mask that adds most to the rarest pairs of descriptor offset
    // and quad rank, and of quad and rank, seen in the records placed so far
    function logic [3:0] pick_walk_mask(int unsigned offset);
      int unsigned align_count [4];
      int unsigned pick_count [4][4];
      logic [3:0] best[$];
      int unsigned best_score = 0;
      foreach (align_count[rank]) begin
        align_count[rank] = 0;
        foreach (pick_count[quad]) begin
          pick_count[quad][rank] = 0;
        end
      end
      foreach (walk_mask[k]) begin
        int unsigned rank = 0;
        for (int quad = 0; quad < 4; quad++) begin
          if (walk_mask[k][quad]) begin
            align_count[rank] += (walk_offset[k] == offset);
            pick_count[quad][rank] += 1;
            rank += 1;
          end
        end
      end
      for (int value = 1; value < 16; value++) begin
        logic [3:0] mask = 4'(value);
        int unsigned rank = 0;
        int unsigned score = 0;
        for (int quad = 0; quad < 4; quad++) begin
          if (mask[quad]) begin
            score += (align_count[rank] == 0) ? 256 : 64 / align_count[rank];
            score += (pick_count[quad][rank] == 0) ? 256 : 16 / pick_count[quad][rank];
            rank += 1;
          end
        end
        if (score > best_score) begin
          best_score = score;
          best.delete();
        end
        if (score == best_score) begin
          best.push_back(mask);
        end
      end
      return best[random_below(best.size())];
    endfunction

    // Count the paths that no hit has reached yet
    function int unsigned walk_missing();
      int unsigned missing = 0;
      for (int e = 0; e < WALK_ENTRIES; e++) begin
        for (int b = 0; b < BRICK_BITS; b++) begin
          missing += !walk_entry_hit[e][b];
        end
      end
      for (int b = 0; b < QUAD_BITS; b++) begin
        for (int rank = 0; rank < 4; rank++) begin
          for (int offset = 0; offset < 8; offset++) begin
            missing += !walk_align_hit[rank][offset][b];
          end
          for (int quad = rank; quad < 4; quad++) begin
            missing += !walk_pick_hit[quad][rank][b];
          end
        end
      end
      return missing;
    endfunction

    // Name the first path without a hit
    function string walk_first_missing();
      for (int e = 0; e < WALK_ENTRIES; e++) begin
        for (int b = 0; b < BRICK_BITS; b++) begin
          if (!walk_entry_hit[e][b]) begin
            return $sformatf("FIFO entry %0d bit %0d", e, b);
          end
        end
      end
      for (int b = 0; b < QUAD_BITS; b++) begin
        for (int rank = 0; rank < 4; rank++) begin
          for (int offset = 0; offset < 8; offset++) begin
            if (!walk_align_hit[rank][offset][b]) begin
              return $sformatf("quad of rank %0d after a descriptor at offset %0d, bit %0d", rank, offset, b);
            end
          end
          for (int quad = rank; quad < 4; quad++) begin
            if (!walk_pick_hit[quad][rank][b]) begin
              return $sformatf("quad %0d of rank %0d, bit %0d", quad, rank, b);
            end
          end
        end
      end
      return "none";
    endfunction

    // Set one obstacle bit for the brick of each walk record
    // The bit is picked among the record's quads to reach a FIFO entry, a
    // rebuilder source, a quad select and a bank bit not yet hit, so that over
    // the frames every edge-data bit of every path decides a result alone.
    function void walk_frame();
      for (int b = 0; b < BRICKS; b++) begin
        obstacle[b] = random_beat();
      end
      foreach (walk_brick[k]) begin
        int unsigned best[$];
        int unsigned best_score = 0;
        int unsigned chosen;
        int unsigned quad;
        int unsigned rank;
        for (int position = 0; position < BRICK_BITS; position++) begin
          int unsigned score = 0;
          quad = position / QUAD_BITS;
          if (!walk_mask[k][quad]) begin
            continue;
          end
          rank = $countones(walk_mask[k] & ((4'd1 << quad) - 4'd1));
          for (int j = 0; j < ROWS_PER_LANE; j++) begin
            score += 8 * !walk_entry_hit[(walk_issued + j * WALK_RECORDS + k) % WALK_ENTRIES][position];
          end
          score += 4 * !walk_align_hit[rank][walk_offset[k]][position % QUAD_BITS];
          score += 2 * !walk_pick_hit[quad][rank][position % QUAD_BITS];
          score += !walk_bank_hit[walk_brick[k] % BANKS][position];
          if (score > best_score || best.size() == 0) begin
            best_score = score;
            best.delete();
          end
          if (score == best_score) begin
            best.push_back(position);
          end
        end
        chosen = best[random_below(best.size())];
        quad = chosen / QUAD_BITS;
        rank = $countones(walk_mask[k] & ((4'd1 << quad) - 4'd1));
        for (int j = 0; j < ROWS_PER_LANE; j++) begin
          walk_entry_hit[(walk_issued + j * WALK_RECORDS + k) % WALK_ENTRIES][chosen] = 1'b1;
        end
        walk_align_hit[rank][walk_offset[k]][chosen % QUAD_BITS] = 1'b1;
        walk_pick_hit[quad][rank][chosen % QUAD_BITS] = 1'b1;
        walk_bank_hit[walk_brick[k] % BANKS][chosen] = 1'b1;
        obstacle[walk_brick[k]] = '0;
        obstacle[walk_brick[k]][chosen] = 1'b1;
      end
      walk_issued += ROWS_PER_LANE * WALK_RECORDS;
    endfunction

    // Build short records between runs of empty ones
    function void build_short_rows(int residue);
      clear_all_rows();
      reset_ids();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          while (image.records[p][r] < 48) begin
            void'(fill_row(p, r, random_range(1, 4), shape(1, 2, 1, 3, 4, 0, 20, residue)));
            void'(fill_row(p, r, random_range(3, 10), shape(0, 0, 0, 0, 1, 0, 0, -1)));
          end
        end
      end
    endfunction

    // Give every lane the same requests, all in one bank
    function void build_even_rows(int unsigned residue, int unsigned records, int unsigned bricks);
      edge_record pattern[$];
      clear_all_rows();
      reset_ids();
      for (int i = 0; i < records; i++) begin
        pattern.push_back(make_record(0, shape(bricks, bricks, 0, 1, 2, 0, 0, int'(residue))));
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          foreach (pattern[i]) begin
            edge_record record = new(take_id());
            foreach (pattern[i].brick_index[j]) begin
              record.add_brick(pattern[i].brick_index[j], pattern[i].brick[j]);
            end
            void'(place(p, r, record));
          end
        end
      end
    endfunction

    // Build records whose first brick alone meets the obstacle
    // First bricks use indices of their own and later bricks use the others,
    // and the frame is set here, with obstacle bits only under first bricks.
    function void build_blocked_rows(int unsigned records, int unsigned bricks);
      int unsigned order[$];
      int unsigned firsts = PARTITIONS * ROWS * records;
      clear_all_rows();
      reset_ids();
      for (int b = 0; b < BRICKS; b++) begin
        order.push_back(b);
        obstacle[b] = '0;
      end
      for (int i = order.size() - 1; i > 0; i--) begin
        int unsigned j = random_below(i + 1);
        int unsigned swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          for (int k = 0; k < records; k++) begin
            edge_record record = new(take_id());
            int unsigned first = order[(p * ROWS + r) * records + k];
            brick_t data = make_brick(shape(0, 0, 1, 2, 3, 0, 0, -1), 1'b0);
            record.add_brick(first, data);
            obstacle[first] = data;
            for (int i = 1; i < bricks; i++) begin
              record.add_brick(order[firsts + random_below(BRICKS - firsts)],
                               make_brick(shape(0, 0, 1, 1, 3, 0, 0, -1), 1'b0));
            end
            void'(place(p, r, record));
          end
        end
      end
    endfunction

    // Brick with bits only at positions of one class modulo 3
    // The three kinds of record in a group use different classes, so that a
    // frame can block one kind without touching the others.
    function brick_t class_brick(int unsigned bit_class, int unsigned quads_max, int unsigned bits_max);
      brick_t data = '0;
      int unsigned order[$] = '{0, 1, 2, 3};
      repeat (random_range(1, quads_max)) begin
        int unsigned pick = random_below(order.size());
        int unsigned q = order[pick];
        order.delete(pick);
        repeat (random_range(1, bits_max)) begin
          data[QUAD_BITS * q + 3 * random_below(QUAD_BITS / 3) + bit_class] = 1'b1;
        end
      end
      return data;
    endfunction

    // Build groups of a hit behind a busy bank, then a run of empty records
    // Each group is a clear record whose bricks fill its lane's request queue,
    // a record of one brick, the given number of empty records and a record
    // of three bricks, all in one bank. Group k goes to row k mod 8, so every
    // lane of every partition gets groups and loads the same bank.
    function void build_hazard_rows(int unsigned bank, int unsigned runs[$]);
      clear_all_rows();
      reset_ids();
      groups.delete();
      foreach (runs[k]) begin
        hazard_group group = new();
        bit placed = 1'b1;
        group.part = (k / ROWS) % PARTITIONS;
        group.row = k % ROWS;
        group.load = new(take_id());
        repeat (random_range(4, 12)) begin
          group.load.add_brick(4 * random_below(BRICKS / 4) + bank, class_brick(0, 2, 2));
        end
        group.hit = new(take_id());
        group.hit.add_brick(4 * random_below(BRICKS / 4) + bank, class_brick(1, 2, 6));
        group.clear = new(take_id());
        repeat (3) begin
          group.clear.add_brick(4 * random_below(BRICKS / 4) + bank, class_brick(2, 3, 3));
        end
        placed &= place(group.part, group.row, group.load);
        placed &= place(group.part, group.row, group.hit);
        repeat (runs[k]) begin
          edge_record empty = new(take_id());
          placed &= place(group.part, group.row, empty);
          group.empty_id.push_back(empty.edge_id);
        end
        placed &= place(group.part, group.row, group.clear);
        if (!placed) begin
          problems.push_back($sformatf("hit-then-empty group %0d does not fit in partition %0d row %0d", k, group.part,
                                       group.row));
        end
        groups.push_back(group);
      end
    endfunction

    // Frame for the hit-then-empty groups
    // Every group's one-brick record gets one obstacle bit and its three-brick
    // record none. The inverted frame swaps the two, blocking the three-brick
    // record at a chosen brick, so that a report or a drop mark carried over
    // from the frame before gives a wrong outcome. The rest of the frame is
    // filled only where no counted brick has a bit.
    function void hazard_frame(bit inverted);
      edge_record records[$];
      brick_t used [BRICKS];
      model.counted_records(records);
      for (int b = 0; b < BRICKS; b++) begin
        obstacle[b] = '0;
        used[b] = '0;
      end
      foreach (records[k]) begin
        foreach (records[k].brick[i]) begin
          used[records[k].brick_index[i]] |= records[k].brick[i];
        end
      end
      foreach (groups[k]) begin
        edge_record target = inverted ? groups[k].clear : groups[k].hit;
        int unsigned position = inverted ? ((random_below(4) == 0) ? random_below(2) : 2) : 0;
        int unsigned index = target.brick_index[position];
        int unsigned bits[$];
        for (int b = 0; b < BRICK_BITS; b++) begin
          if (target.brick[position][b]) begin
            bits.push_back(b);
          end
        end
        obstacle[index][bits[random_below(bits.size())]] = 1'b1;
      end
      for (int b = 0; b < BRICKS; b++) begin
        obstacle[b] |= random_beat() & ~used[b];
      end
    endfunction

    // Record counts for the next configuration
    function void plan_zero();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          plan[p][r] = 0;
        end
      end
    endfunction

    function void plan_image();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          plan[p][r] = image.records[p][r];
        end
      end
    endfunction

    // Counts that make one lane walk its records alone
    function void plan_lane(int unsigned part, int unsigned lane);
      plan_zero();
      for (int r = 0; r < ROWS; r++) begin
        if (LANES == 1 || r == lane) begin
          plan[part][r] = image.records[part][r];
        end
      end
    endfunction

    function void plan_random();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          plan[p][r] = chance(70) ? image.records[p][r] : random_below(image.records[p][r] + 1);
        end
      end
    endfunction

    function void plan_fewer();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          plan[p][r] = random_below(plan[p][r] + 1);
        end
      end
    endfunction

    function void plan_empty_row();
      plan[random_below(PARTITIONS)][random_below(ROWS)] = 0;
    endfunction

    // Count the whole records at the start of a row of the model's store
    // After a load cut by reset a row can hold a new record torn against an
    // old one. Counting stops at the first record that is not well formed,
    // has an unloaded slot or repeats an edge ID, so that every counted
    // record has a defined result.
    function int unsigned whole_records(int unsigned part, int unsigned row, ref bit taken [EDGES]);
      int unsigned start = 0;
      int unsigned count = 0;
      while (count < 255 && start < ROW_SLOTS && model.written[part][row][start]) begin
        slot_t header = model.store[part][row][start];
        int unsigned id = header[HDR_EDGE_LSB +: EDGE_BITS];
        int unsigned length = header[HDR_LENGTH_LSB +: HDR_LENGTH_BITS];
        int unsigned bricks = header[HDR_COUNT_LSB +: 8];
        int unsigned slot = start + 1;
        bit whole = !taken[id] && bricks <= BRICKS && length != 0 && start + length <= ROW_SLOTS;
        for (int i = 0; whole && i < bricks; i++) begin
          logic [3:0] mask;
          whole = slot < start + length && model.written[part][row][slot];
          mask = whole ? model.store[part][row][slot][DESC_MASK_LSB +: 4] : 4'd0;
          slot += 1;
          for (int q = 0; whole && q < 4; q++) begin
            if (mask[q]) begin
              whole = slot < start + length && model.written[part][row][slot];
              slot += 1;
            end
          end
        end
        if (!whole || slot != start + length) begin
          break;
        end
        taken[id] = 1'b1;
        count += 1;
        start += length;
      end
      return count;
    endfunction

    // Counts that make a check read one partition as the store holds it
    function void plan_whole(int unsigned part);
      bit taken [EDGES];
      foreach (taken[i]) begin
        taken[i] = 1'b0;
      end
      plan_zero();
      for (int r = 0; r < ROWS; r++) begin
        plan[part][r] = whole_records(part, r, taken);
      end
    endfunction

    // Packet builders
    function void queue_row(int unsigned part, int unsigned row);
      if (image.used[part][row] != 0) begin
        image.load_slots(part, row, 0, image.used[part][row] - 1, header_noise, packet_out);
      end
    endfunction

    function void queue_all_rows();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          queue_row(p, r);
        end
      end
    endfunction

    // Load partition 0 row by row, 1 from an odd pair, 2 whole, 3 across the pair wrap
    function void queue_smoke_loads();
      queue_row(0, 0);
      queue_row(0, 1);
      image.load_slots(1, 0, 2, image.used[1][0] - 1, header_noise, packet_out);
      image.load_slots(1, 0, 0, 1, header_noise, packet_out);
      queue_row(1, 1);
      image.load_packet(2, 0, MAX_LOAD_BEATS, header_noise, packet_out);
      image.load_packet(3, 2047, (image.used[3][0] + 3) / 4 + 1, header_noise, packet_out);
      queue_row(3, 1);
    endfunction

    // Load one partition in one of several orders
    function void queue_random_load(int unsigned part);
      int unsigned last0 = (image.used[part][0] == 0) ? 0 : image.used[part][0] - 1;
      case (random_below(4))
        0: image.load_packet(part, 0, MAX_LOAD_BEATS, header_noise, packet_out);
        1: begin
          image.load_packet(part, 2047, (last0 + 4) / 4 + 1, header_noise, packet_out);
          queue_row(part, 1);
        end
        2: begin
          for (int r = ROWS - 1; r >= 0; r--) begin
            if (image.used[part][r] > 8) begin
              image.load_slots(part, r, 2 + 2 * random_below(2), image.used[part][r] - 1, header_noise, packet_out);
              image.load_slots(part, r, 0, 5, header_noise, packet_out);
            end else begin
              queue_row(part, r);
            end
          end
        end
        default: begin
          queue_row(part, 0);
          queue_row(part, 1);
        end
      endcase
    endfunction

    // Load a row in one-beat packets in a shuffled order
    // Each word of the four SRAMs of a row is then written in a different
    // order, and some pairs twice, so that a write reaching a neighbouring
    // SRAM is not hidden by the pair that a sequential load writes last.
    function void queue_row_scrambled(int unsigned part, int unsigned row);
      int unsigned pairs = (image.used[part][row] + 1) / 2;
      int unsigned starts[$];
      if (pairs == 0) begin
        return;
      end
      for (int pair = 0; pair < pairs; pair += 2) begin
        starts.push_back(pair);
      end
      for (int i = 0; pairs > 2 && i < (pairs + 7) / 8; i++) begin
        starts.push_back(2 * random_below((pairs - 1) / 2) + 1);
      end
      for (int i = starts.size() - 1; i > 0; i--) begin
        int unsigned j = random_below(i + 1);
        int unsigned swap = starts[i];
        starts[i] = starts[j];
        starts[j] = swap;
      end
      foreach (starts[i]) begin
        image.load_packet(part, row * (PAIRS / ROWS) + starts[i], 1, header_noise, packet_out);
      end
    endfunction

    function void queue_config();
      packet_out.push_back(config_header(plan, header_noise));
    endfunction

    function void queue_noop();
      packet_out.push_back(noop_header());
    endfunction

    function void queue_obstacle();
      last_tag = (last_tag + random_range(1, 7)) % 256;
      frame_packet(last_tag, obstacle, header_noise, packet_out);
    endfunction

    // Obstacle frame with a chosen share of blocked edges
    // Hits are placed one bit at a time on edges not yet blocked, and the rest of the
    // frame is filled only where no counted edge has a bit, so the blocked share stays
    // close to the target while a brick delivered from the wrong index still shows.
    // With first_hit set, a hit bit is taken only from an edge's first brick and
    // only where no later brick of any edge has it, so every blocked edge is hit
    // at its first brick.
    function void make_frame(int unsigned blocked_percent, int unsigned first_percent, int unsigned noise_level);
      edge_record records[$];
      bit blocked[$];
      brick_t used_bits [BRICKS];
      brick_t later_bits [BRICKS];
      int unsigned order[$];
      int unsigned target;
      int unsigned total = 0;
      model.counted_records(records);
      for (int b = 0; b < BRICKS; b++) begin
        obstacle[b] = '0;
        used_bits[b] = '0;
        later_bits[b] = '0;
      end
      foreach (records[k]) begin
        blocked.push_back(1'b0);
        order.push_back(k);
        foreach (records[k].brick[i]) begin
          used_bits[records[k].brick_index[i]] |= records[k].brick[i];
          if (i != 0) begin
            later_bits[records[k].brick_index[i]] |= records[k].brick[i];
          end
        end
      end
      for (int i = order.size() - 1; i > 0; i--) begin
        int unsigned j = random_below(i + 1);
        int unsigned swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      target = (records.size() * blocked_percent + 50) / 100;
      foreach (order[n]) begin
        int unsigned k = order[n];
        int unsigned candidates[$];
        int unsigned bits[$];
        int unsigned position;
        int unsigned index;
        int unsigned bit_number;
        brick_t chosen;
        if (total >= target) begin
          break;
        end
        if (blocked[k]) begin
          continue;
        end
        foreach (records[k].brick[i]) begin
          if (records[k].brick[i] != '0) begin
            candidates.push_back(i);
          end
        end
        if (candidates.size() == 0) begin
          continue;
        end
        if (first_hit) begin
          position = 0;
          chosen = records[k].brick[0] & ~later_bits[records[k].brick_index[0]];
          if (chosen == '0) begin
            continue;
          end
        end else begin
          position = chance(first_percent) ? candidates[0] : candidates[random_below(candidates.size())];
          chosen = records[k].brick[position];
        end
        for (int b = 0; b < BRICK_BITS; b++) begin
          if (chosen[b]) begin
            bits.push_back(b);
          end
        end
        bit_number = bits[random_below(bits.size())];
        index = records[k].brick_index[position];
        obstacle[index][bit_number] = 1'b1;
        foreach (records[j]) begin
          if (!blocked[j]) begin
            foreach (records[j].brick[i]) begin
              brick_t candidate = records[j].brick[i];
              if (records[j].brick_index[i] == index && candidate[bit_number]) begin
                blocked[j] = 1'b1;
                total += 1;
                break;
              end
            end
          end
        end
      end
      for (int b = 0; b < BRICKS; b++) begin
        brick_t noise;
        case (noise_level)
          0: noise = '0;
          1: noise = random_beat() & random_beat() & random_beat();
          2: noise = random_beat();
          default: noise = '1;
        endcase
        obstacle[b] |= noise & ~used_bits[b];
      end
    endfunction

    function int unsigned packet_length(beat_t header);
      case (header[3:0])
        OP_FRAME: return 1 + BRICKS;
        OP_LOAD: return 2 + int'(header[41:32]);
        default: return 1;
      endcase
    endfunction

    // Keep a load cut short by reset, to send it again afterwards
    function void keep_cut_load(beat_t packet[$], int unsigned header_at);
      cut_load.delete();
      if (packet[header_at][3:0] == OP_LOAD) begin
        for (int i = 0; i < packet_length(packet[header_at]); i++) begin
          cut_load.push_back(packet[header_at + i]);
        end
      end
    endfunction

    // Book-keeping for one accepted beat
    // A frame, load or configuration header can be taken while both frame
    // buffers are busy, but the beat after it must wait until one is free.
    // The count of busy frames includes one whose last result beat was taken
    // at the same edge, since pkt_ready comes from a register.
    function void accept(beat_t data, longint unsigned cycle, int unsigned busy_frames);
      int unsigned outstanding = model.expected.size();
      beats_accepted += 1;
      if (previous_opcode != 0 && busy_frames > 1) begin
        problems.push_back($sformatf("beat after an opcode %0d header accepted while %0d frames were outstanding",
                                     previous_opcode, busy_frames));
      end
      previous_opcode = (!model.in_packet && data[3:0] inside {OP_FRAME, OP_LOAD, OP_CONFIG}) ? data[3:0] : 4'd0;
      if (!model.in_packet && data[3:0] == OP_CONFIG) begin
        configs_accepted += 1;
      end
      if (model.in_packet && model.opcode == OP_FRAME) begin
        frame_beat_at.push_back(cycle);
      end
      model.take_beat(data);
      if (model.expected.size() > outstanding) begin
        frame_expect last = model.expected[model.expected.size() - 1];
        frame_written[last.serial] = cycle;
        $display("[%0d] frame %0d tag %0d written: %0d records, %0d blocked, %0d bricks to check",
                 cycle, last.serial, last.tag, last.results, last.blocked, last.required_bricks);
      end
    endfunction
  endclass

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pkt_valid = 1'b0;
  logic [PKT_BITS-1:0] pkt_data = '0;
  logic pkt_ready;
  logic res_valid;
  logic [RES_BITS-1:0] res_data;
  logic res_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  tehachapi_ebc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_ready(pkt_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "smoke";
  int unsigned seed = 1;
  real period_ns = 0.941;
  longint unsigned cycle_limit = 0;

  // Shared bench state
  stimulus stim;
  longint unsigned cycle = 0;
  int unsigned errors = 0;
  bit abort = 1'b0;
  bit idle_noise = 1'b1;
  bit offer_now = 1'b0;
  bit traffic_done = 1'b0;
  longint unsigned pkt_taken = 0;
  logic [PKT_BITS-1:0] pkt_taken_data = '0;

  // Packet stream settings
  int unsigned gap_percent = 0;
  int unsigned gap_max = 1;
  int unsigned drop_percent = 0;

  // Result stream settings
  int unsigned ready_percent = 100;
  int unsigned long_stall_per_mille = 0;
  int unsigned stall_min = 100;
  int unsigned stall_max = 1000;
  int unsigned stall_left = 0;
  bit ready_low = 1'b0;

  // Scoreboard state
  bit seen [EDGES];
  longint unsigned result_cycle [EDGES];
  int unsigned frame_results_got = 0;
  int unsigned frame_beats = 0;
  int unsigned empty_beats = 0;
  longint unsigned results_checked = 0;
  longint unsigned result_beats_taken = 0;
  int unsigned frames_done = 0;
  longint unsigned last_result_cycle = 0;
  longint unsigned end_cycle [int unsigned];
  longint unsigned required_bricks [int unsigned];
  bit hold_pending = 1'b0;
  logic [RES_BITS-1:0] hold_data = '0;
  longint unsigned result_rank [EDGES];
  bit result_blocked [EDGES];

  // Hit-then-empty tracking
  byte hazard_kind [int unsigned];
  int unsigned hazard_groups = 0;
  int unsigned hazard_late_hits = 0;
  int unsigned hazard_clear_after_hit = 0;
  bit hazard_watch = 1'b0;
  int hazard_head = -1;
  longint unsigned hazard_since = 0;

  // Reset tracking
  int unsigned reset_low_cycles = 0;
  bit power_up = 1'b1;
  bit was_in_reset = 1'b1;
  bit await_first_accept = 1'b0;
  longint unsigned release_cycle = 0;
  longint unsigned lost_beats = 0;
  logic [PKT_BITS-1:0] lost_data = '0;

  // Header hold tracking
  bit trace_on = 1'b0;
  bit ready_at [longint unsigned];
  longint unsigned sent_at[$];
  beat_t sent_beats[$];
  longint unsigned close_cycle = 0;
  longint unsigned let_go_cycle = 0;
  longint unsigned held_taken = 0;
  longint unsigned held_next = 0;
  bit offer_on_ready = 1'b0;

  // Clock
  int unsigned high_ps;
  int unsigned low_ps;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_low_cycles <= reset_low_cycles + 1;
    end else begin
      reset_low_cycles <= 0;
    end
  end

  // Reporting
  function automatic void finish_run();
    if (stim != null) begin
      check_problems();
    end
    $display("run %s seed %0d: %0d cycles, %0d frames checked, %0d results, %0d result beats (%0d without results)",
             test_name, seed, cycle, frames_done, results_checked, result_beats_taken, empty_beats);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s seed %0d", errors, test_name, seed);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  function automatic void fail(string text);
    errors += 1;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL test=%s seed=%0d cycle %0d: %s", test_name, seed, cycle, text);
    end
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d errors", MAX_ERRORS);
      finish_run();
    end
  endfunction

  function automatic void check_problems();
    while (stim.model.problems.size() != 0) begin
      fail({"reference model: ", stim.model.problems.pop_front()});
    end
    while (stim.problems.size() != 0) begin
      fail(stim.problems.pop_front());
    end
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: run did not end within %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Inputs change on the falling edge, so that the design samples them cleanly
  always @(negedge clk) begin
    if (ready_low) begin
      res_ready = 1'b0;
    end else if (stall_left != 0) begin
      stall_left = stall_left - 1;
      res_ready = 1'b0;
    end else if (long_stall_per_mille != 0 && random_below(1000) < long_stall_per_mille) begin
      stall_left = random_range(stall_min, stall_max);
      res_ready = 1'b0;
    end else begin
      res_ready = chance(ready_percent);
    end
  end

  // Scoreboard
  function automatic void scoreboard_reset();
    foreach (seen[i]) begin
      seen[i] = 1'b0;
    end
    frame_results_got = 0;
    frame_beats = 0;
    hold_pending = 1'b0;
  endfunction

  function automatic void take_result(logic [RES_BITS-1:0] beat);
    frame_expect head;
    int unsigned present = 0;
    result_beats_taken += 1;
    last_result_cycle = cycle;
    if (stim.model.expected.size() == 0) begin
      fail($sformatf("result beat %h taken with no frame outstanding", beat));
      return;
    end
    head = stim.model.expected[0];
    if (beat[RES_TAG_LSB +: 8] != head.tag[7:0]) begin
      fail($sformatf("result beat %h has tag %0d, frame %0d has tag %0d",
                     beat, beat[RES_TAG_LSB +: 8], head.serial, head.tag));
    end
    if (beat[55:49] != 0) begin
      fail($sformatf("result beat %h has bits 55:49 set", beat));
    end
    for (int i = 0; i < RES_FIELDS; i++) begin
      logic [RES_FIELD_BITS-1:0] field = beat[RES_FIELD_BITS*i +: RES_FIELD_BITS];
      int unsigned id = field[8:0];
      if (!field[11]) begin
        continue;
      end
      present += 1;
      if (field[10]) begin
        fail($sformatf("result field %0d of beat %h has bit 10 set", i, beat));
      end
      if (head.state[id] == EXPECT_NONE) begin
        fail($sformatf("frame %0d (tag %0d): edge %0d reported but not counted", head.serial, head.tag, id));
      end else if (seen[id]) begin
        fail($sformatf("frame %0d (tag %0d): edge %0d reported twice", head.serial, head.tag, id));
      end else begin
        seen[id] = 1'b1;
        result_cycle[id] = cycle;
        result_rank[id] = results_checked;
        result_blocked[id] = field[9];
        frame_results_got += 1;
        results_checked += 1;
        if (field[9] != (head.state[id] == EXPECT_BLOCKED)) begin
          fail($sformatf("frame %0d (tag %0d): edge %0d reported blocked=%0d, expected blocked=%0d", head.serial,
                         head.tag, id, field[9], head.state[id] == EXPECT_BLOCKED));
        end
      end
    end
    frame_beats += 1;
    if (present == 0 && !beat[RES_LAST_BIT]) begin
      empty_beats += 1;
    end
    if (!beat[RES_LAST_BIT]) begin
      return;
    end

    // Close the frame at its marked beat
    if (frame_results_got != head.results) begin
      string missing = "";
      int unsigned listed = 0;
      for (int id = 0; id < EDGES; id++) begin
        if (head.state[id] != EXPECT_NONE && !seen[id] && listed < 8) begin
          missing = {missing, $sformatf(" %0d", id)};
          listed += 1;
        end
      end
      fail($sformatf("frame %0d (tag %0d): marked beat after %0d of %0d results, missing edges%s",
                     head.serial, head.tag, frame_results_got, head.results, missing));
    end
    if (head.results == 0 && frame_beats != 1) begin
      fail($sformatf("frame %0d (tag %0d) has no records but gave %0d beats", head.serial, head.tag, frame_beats));
    end
    if (hazard_kind.exists(head.serial)) begin
      check_hazard_frame(head);
    end
    end_cycle[head.serial] = cycle + 1;
    close_cycle = cycle + 1;
    required_bricks[head.serial] = head.required_bricks;
    frames_done += 1;
    void'(stim.model.expected.pop_front());
    foreach (seen[i]) begin
      seen[i] = 1'b0;
    end
    frame_results_got = 0;
    frame_beats = 0;
  endfunction

  // Records of one group with the outcome its frame was built for
  function automatic void group_records(hazard_group group, bit inverted, ref int unsigned ids[$], ref byte intent[$],
                                        ref string roles[$]);
    ids.push_back(group.load.edge_id);
    intent.push_back(EXPECT_CLEAR);
    roles.push_back("queue-filling record");
    ids.push_back(group.hit.edge_id);
    intent.push_back(inverted ? EXPECT_CLEAR : EXPECT_BLOCKED);
    roles.push_back("one-brick record");
    foreach (group.empty_id[i]) begin
      ids.push_back(group.empty_id[i]);
      intent.push_back(EXPECT_CLEAR);
      roles.push_back($sformatf("empty record %0d", i + 1));
    end
    ids.push_back(group.clear.edge_id);
    intent.push_back(inverted ? EXPECT_BLOCKED : EXPECT_CLEAR);
    roles.push_back("three-brick record");
  endfunction

  function automatic string outcome_name(bit blocked);
    if (blocked) begin
      return "blocked";
    end
    return "clear";
  endfunction

  function automatic string group_name(frame_expect head, int unsigned k);
    hazard_group group = stim.groups[k];
    return $sformatf("frame %0d (tag %0d) group %0d (partition %0d row %0d, %0d empty records)", head.serial, head.tag,
                     k, group.part, group.row, group.empty_id.size());
  endfunction

  // Check a frame of the hit-then-empty groups at its marked beat
  // Every record of a group must have been reported before the mark, with
  // the outcome that the frame was built for. Within a frame the order of
  // results is free, so the order of a group's results is only counted: a
  // hit reported after every empty record of its group came back while the
  // walker had already passed the whole run.
  function automatic void check_hazard_frame(frame_expect head);
    bit inverted = hazard_kind[head.serial] == HAZARD_INVERTED;
    foreach (stim.groups[k]) begin
      hazard_group group = stim.groups[k];
      string name = group_name(head, k);
      int unsigned ids[$];
      byte intent[$];
      string roles[$];
      longint unsigned last_empty = 0;
      bit complete = 1'b1;
      group_records(group, inverted, ids, intent, roles);

      // Compare with the reference model and the results taken
      foreach (ids[i]) begin
        int unsigned id = ids[i];
        if (head.state[id] != intent[i]) begin
          fail($sformatf("%s: bench built edge %0d (%s) to be %s, reference model disagrees", name, id, roles[i],
                         outcome_name(intent[i] == EXPECT_BLOCKED)));
        end
        if (!seen[id]) begin
          fail($sformatf("%s: edge %0d (%s) not reported before the marked beat", name, id, roles[i]));
          complete = 1'b0;
        end else if (result_blocked[id] != (intent[i] == EXPECT_BLOCKED)) begin
          fail($sformatf("%s: edge %0d (%s) reported %s", name, id, roles[i], outcome_name(result_blocked[id])));
        end
      end

      // Count the groups whose hit came back after the empty run
      if (complete && !inverted) begin
        foreach (group.empty_id[i]) begin
          if (result_rank[group.empty_id[i]] > last_empty) begin
            last_empty = result_rank[group.empty_id[i]];
          end
        end
        hazard_groups += 1;
        hazard_late_hits += result_rank[group.hit.edge_id] > last_empty;
        hazard_clear_after_hit += result_rank[group.clear.edge_id] > result_rank[group.hit.edge_id];
      end
    end
  endfunction

  // Name the group records still missing when a frame of groups stalls
  // A lane that loses a record's report never finishes, so the frame would
  // otherwise end only at the packet stream's much longer time-out.
  function automatic void watch_hazard_frame();
    frame_expect head;
    if (!hazard_watch || stim.model.expected.size() == 0) begin
      hazard_head = -1;
      return;
    end
    head = stim.model.expected[0];
    if (int'(head.serial) != hazard_head || ready_low) begin
      hazard_head = head.serial;
      hazard_since = cycle;
      return;
    end
    if (!hazard_kind.exists(head.serial) || cycle - hazard_since != HAZARD_LIMIT) begin
      return;
    end
    foreach (stim.groups[k]) begin
      int unsigned ids[$];
      byte intent[$];
      string roles[$];
      group_records(stim.groups[k], hazard_kind[head.serial] == HAZARD_INVERTED, ids, intent, roles);
      foreach (ids[i]) begin
        if (!seen[ids[i]]) begin
          fail($sformatf("%s: edge %0d (%s) not reported within %0d cycles", group_name(head, k), ids[i], roles[i],
                         HAZARD_LIMIT));
        end
      end
    end
    fail($sformatf("frame %0d (tag %0d) of hit-then-empty groups not closed within %0d cycles", head.serial, head.tag,
                   HAZARD_LIMIT));
    finish_run();
  endfunction

  always @(negedge clk) begin
    if (stim != null) begin
      watch_hazard_frame();
    end
  end

  // Port monitor, sampled at the rising edge
  // The ports may still be high in the first cycle of a reset, because the
  // pin is registered before it reaches them, so the check starts with the
  // second cycle. A beat that moves at that first edge is lost with the
  // reset. The reference model was reset with rst_n and never takes it, so
  // neither pair of such a load beat is in its store.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!power_up && reset_low_cycles == 0 && pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
        lost_beats += 1;
        lost_data = pkt_data;
        $display("[%0d] beat %h moved at the first reset edge, lost with the reset", cycle, pkt_data[63:0]);
      end
      if (reset_low_cycles >= 1 && !(power_up && reset_low_cycles < POWER_UP_SETTLE)) begin
        if (pkt_ready !== 1'b0) begin
          fail($sformatf("pkt_ready is %b in reset cycle %0d", pkt_ready, reset_low_cycles + 1));
        end
        if (res_valid !== 1'b0) begin
          fail($sformatf("res_valid is %b in reset cycle %0d", res_valid, reset_low_cycles + 1));
        end
      end
      hold_pending = 1'b0;
      was_in_reset = 1'b1;
    end else if (stim != null) begin
      if (was_in_reset) begin
        if (pkt_valid !== 1'b1) begin
          fail("bench did not offer a header in the first cycle after reset");
        end
        was_in_reset = 1'b0;
        await_first_accept = 1'b1;
        release_cycle = cycle;
      end
      if (trace_on) begin
        ready_at[cycle + 1] = pkt_ready;
      end
      if (pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
        pkt_taken += 1;
        pkt_taken_data = pkt_data;
        if (await_first_accept) begin
          $display("[%0d] first header after reset accepted in cycle %0d after release", cycle,
                   cycle - release_cycle + 1);
          await_first_accept = 1'b0;
        end
      end
      if (res_valid === 1'bx || pkt_ready === 1'bx) begin
        fail("res_valid or pkt_ready unknown after reset");
      end
      if (hold_pending && (res_valid !== 1'b1 || res_data !== hold_data)) begin
        fail($sformatf("result beat changed before it was taken: %h became %b %h", hold_data, res_valid, res_data));
      end
      hold_pending = (res_valid === 1'b1) && (res_ready === 1'b0);
      hold_data = res_data;
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        take_result(res_data);
      end
    end
  end

  // Input to pkt_ready path check
  // In the low phase of every cycle the inputs are moved to other values and
  // back, and pkt_ready must not follow them, because chip integration takes
  // no combinational path from an input port to an output port of the block.
  // The opcode is stepped through every packet kind from cycle to cycle, so
  // that a hold decided from a waiting header shows within four cycles.
  // The workload run leaves its inputs still: it gives the activity for
  // power, and the moves would count as toggles of every input twice a
  // cycle (scan_en among them, which reaches every scan flop).
  bit move_inputs = 1'b1;
  task automatic check_ready_still(logic expected, string moved);
    if (pkt_ready !== expected) begin
      fail($sformatf("pkt_ready went from %b to %b within the cycle after %s", expected, pkt_ready, moved));
    end
  endtask

  always @(negedge clk) begin
    logic ready_before;
    logic valid_before;
    logic [PKT_BITS-1:0] data_before;
    logic res_ready_before;
    logic rst_n_before;
    logic scan_en_before;
    logic [19:0] scan_in_before;
    if (move_inputs && (!power_up || reset_low_cycles >= POWER_UP_SETTLE)) begin
      #(low_ps / 4000.0);
      ready_before = pkt_ready;
      valid_before = pkt_valid;
      data_before = pkt_data;
      res_ready_before = res_ready;
      rst_n_before = rst_n;
      scan_en_before = scan_en;
      scan_in_before = scan_in;

      // Move the packet inputs
      pkt_valid = !valid_before;
      pkt_data = ~data_before;
      pkt_data[3:0] = 4'(cycle % 4);
      #(low_ps / 4000.0);
      check_ready_still(ready_before, "pkt_valid and pkt_data changed");
      pkt_valid = valid_before;
      pkt_data = data_before;

      // Move every other input
      res_ready = !res_ready_before;
      rst_n = !rst_n_before;
      scan_en = !scan_en_before;
      scan_in = ~scan_in_before;
      #(low_ps / 4000.0);
      check_ready_still(ready_before, "rst_n, res_ready, scan_en and scan_in changed");
      res_ready = res_ready_before;
      rst_n = rst_n_before;
      scan_en = scan_en_before;
      scan_in = scan_in_before;
      #(low_ps / 8000.0);
      check_ready_still(ready_before, "the inputs were restored");
    end
  end

  // Waits that give up at a reset
  task automatic wait_cycles(int unsigned count);
    repeat (count) begin
      @(negedge clk);
      if (abort) begin
        return;
      end
    end
  endtask

  // Wait until every frame sent so far has been reported
  task automatic wait_results();
    last_result_cycle = cycle;
    while (stim.model.expected.size() != 0 && !abort) begin
      @(negedge clk);
      if (!ready_low && cycle - last_result_cycle > IDLE_LIMIT + stall_max) begin
        fail($sformatf("no result beat for %0d cycles with %0d frames outstanding (frame %0d tag %0d: %0d of %0d results)",
                       cycle - last_result_cycle, stim.model.expected.size(), stim.model.expected[0].serial,
                       stim.model.expected[0].tag, frame_results_got, stim.model.expected[0].results));
        finish_run();
      end
    end
  endtask

  // Send every queued beat, giving up at a reset
  task automatic transmit();
    beat_t packet[$] = stim.packet_out;
    int unsigned header_at = 0;
    int unsigned next_header = 0;
    stim.packet_out.delete();
    sent_at.delete();
    sent_beats.delete();
    foreach (packet[i]) begin
      longint unsigned taken_before;
      longint unsigned offered;
      if (i == next_header) begin
        header_at = i;
        next_header = i + stim.packet_length(packet[i]);
      end
      if (!offer_now && gap_percent != 0 && chance(gap_percent)) begin
        pkt_valid = 1'b0;
        pkt_data = random_beat();
        wait_cycles(random_range(1, gap_max));
      end
      offer_now = 1'b0;

      // Hold the beat back until pkt_ready is seen high
      offered = cycle;
      while (offer_on_ready && pkt_ready !== 1'b1 && !abort) begin
        pkt_valid = 1'b0;
        pkt_data = random_beat();
        @(negedge clk);
        if (cycle - offered > IDLE_LIMIT) begin
          fail($sformatf("pkt_ready stayed low for %0d cycles before beat %h", IDLE_LIMIT, packet[i][63:0]));
          finish_run();
        end
      end
      if (!abort) begin
        pkt_valid = 1'b1;
        pkt_data = packet[i];
      end
      taken_before = pkt_taken;
      offered = cycle;
      while (pkt_taken == taken_before && !abort) begin
        @(negedge clk);
        if (pkt_taken == taken_before && !abort && cycle - offered > IDLE_LIMIT) begin
          fail($sformatf("packet beat %h not accepted within %0d cycles", packet[i][63:0], IDLE_LIMIT));
          finish_run();
        end
        if (pkt_taken == taken_before && !abort && drop_percent != 0 && chance(drop_percent)) begin
          pkt_valid = 1'b0;
          pkt_data = random_beat();
          @(negedge clk);
          if (pkt_taken != taken_before) begin
            fail("packet beat taken while pkt_valid was low");
          end
          if (!abort) begin
            pkt_valid = 1'b1;
            pkt_data = packet[i];
          end
        end
      end
      if (abort) begin
        pkt_valid = 1'b0;
        stim.keep_cut_load(packet, header_at);
        return;
      end
      if (pkt_taken_data !== packet[i]) begin
        fail($sformatf("bench lost track of the packet stream at beat %h", packet[i][63:0]));
      end
      pkt_valid = 1'b0;
      if (idle_noise) begin
        pkt_data = random_beat();
      end
      sent_at.push_back(cycle);
      sent_beats.push_back(packet[i]);
      stim.accept(packet[i], cycle, stim.model.expected.size() + (close_cycle == cycle));
      check_problems();
    end
  endtask

  task automatic send_frame(int unsigned blocked_percent, int unsigned first_percent, int unsigned noise_level);
    stim.make_frame(blocked_percent, first_percent, noise_level);
    stim.queue_obstacle();
    transmit();
  endtask

  task automatic send_config();
    stim.queue_config();
    transmit();
  endtask

  task automatic send_image_config();
    stim.plan_image();
    stim.queue_config();
    transmit();
  endtask

  // Reset of the whole design for its minimum length
  task automatic apply_reset();
    abort = 1'b1;
    rst_n = 1'b0;
    stim.model.reset();
    stim.previous_opcode = '0;
    scoreboard_reset();
    $display("[%0d] reset asserted for %0d cycles", cycle, RESET_CYCLES);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      pkt_valid = chance(50);
      pkt_data = random_beat();
    end
    while (!traffic_done) begin
      fail("traffic did not stop during reset");
      @(negedge clk);
    end
    abort = 1'b0;
    pkt_valid = 1'b0;
    rst_n = 1'b1;
    offer_now = 1'b1;
  endtask

  task automatic power_up_reset();
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      pkt_valid = chance(50);
      pkt_data = random_beat();
    end
    pkt_valid = 1'b0;
    rst_n = 1'b1;
    power_up = 1'b0;
    offer_now = 1'b1;
  endtask

  // Test smoke
  task automatic run_smoke();
    $display("smoke: short records of every form in every row");
    stim.image.reserved_noise = 1'b1;
    stim.build_smoke_rows();
    stim.queue_smoke_loads();
    transmit();
    $display("[%0d] smoke: store loaded", cycle);
    send_image_config();
    send_frame(33, 0, 1);
    stim.queue_noop();
    transmit();
    send_frame(60, 50, 2);
    wait_results();

    // Count fewer records and check again
    stim.plan_fewer();
    send_config();
    send_frame(50, 0, 3);
    wait_results();
  endtask

  // Test workload
  task automatic run_workload();
    longint unsigned window_cycles;
    longint unsigned window_bricks = 0;
    longint unsigned window_start;
    longint unsigned window_end;
    int unsigned first;
    int unsigned first_hit = 0;
    stim.image.reserved_noise = 1'b0;
    stim.header_noise = 1'b0;
    idle_noise = 1'b0;
    move_inputs = 1'b0;
    $display("workload: full store, a third of the edges blocked, frames back to back");

    // Hit every blocked edge at its first brick on request
    void'($value$plusargs("first_hit=%d", first_hit));
    stim.first_hit = (first_hit != 0);
    if (stim.first_hit) begin
      $display("workload: every blocked edge hit at its first brick");
    end

    // Fill every row and load each partition in one packet of 1024 beats
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int r = 0; r < ROWS; r++) begin
        stim.fill_full_row(p, r);
        $display("partition %0d row %0d: %0d records in %0d slots (%0d%%)", p, r, stim.image.records[p][r],
                 stim.image.used[p][r], stim.image.used[p][r] * 100 / ROW_SLOTS);
      end
      stim.image.load_packet(p, 0, MAX_LOAD_BEATS, 1'b0, stim.packet_out);
    end
    check_problems();
    transmit();
    send_image_config();
    $display("[%0d] workload: store loaded", cycle);

    // Send the frames back to back
    first = stim.model.frames_seen;
    for (int f = 0; f < WORKLOAD_FRAMES; f++) begin
      send_frame(33, 0, 2);
    end
    wait_results();

    // Count the required bricks between the first and last end marks
    if (errors == 0) begin
      for (int s = first + 1; s < first + WORKLOAD_FRAMES; s++) begin
        window_bricks += required_bricks[s];
      end
      window_start = end_cycle[first];
      window_end = end_cycle[first + WORKLOAD_FRAMES - 1];
      window_cycles = window_end - window_start;
      $display("workload window: cycle %0d (end of frame %0d) to cycle %0d (end of frame %0d), %0d frames",
               window_start, first, window_end, first + WORKLOAD_FRAMES - 1, WORKLOAD_FRAMES - 1);
      $display("workload window: %0d required bricks in %0d cycles, %0.3f bricks per cycle",
               window_bricks, window_cycles, real'(window_bricks) / real'(window_cycles));
      $display("FIGURE bricks_per_kcycle %0d", window_bricks * 1000 / window_cycles);
      $display("FIGURE workload_start_ns %0d", $rtoi(real'(window_start) * period_ns));
      $display("FIGURE workload_end_ns %0d", $rtoi(real'(window_end) * period_ns));
    end
  endtask

  // Test reset
  function automatic void fill_reset_row(int unsigned part, int unsigned row);
    stim.clear_row(part, row);
    void'(stim.fill_row(part, row, 16, stim.shape(1, 8, 1, 4, 4, 5, 20, -1)));
  endfunction

  // The row loaded next holds new records, the old ones under new IDs and
  // quads, or the old ones again. A load that a reset is aimed at always
  // changes the row, so that the check after the cut can tell old from new.
  task automatic reset_traffic(int unsigned scenario);
    int unsigned part = random_below(PARTITIONS);
    int unsigned row = random_below(ROWS);
    string kinds [3] = '{"new records", "its records under new IDs and quads", "its records again"};
    int unsigned kind = random_below((scenario == 0) ? 2 : 3);
    case (kind)
      0: fill_reset_row(part, row);
      1: stim.relabel_row(part, row);
      default: begin
      end
    endcase
    $display("[%0d] loading partition %0d row %0d with %s", cycle, part, row, kinds[kind]);
    stim.queue_row(part, row);
    transmit();
    if (!abort) begin
      send_image_config();
    end
    if (!abort && chance(50)) begin
      stall_left = random_range(50, 400);
    end
    repeat (random_range(2, 3)) begin
      if (!abort) begin
        send_frame(random_range(10, 60), 30, 1);
      end
    end
    wait_results();
  endtask

  task automatic wait_for_trigger(int unsigned scenario);
    int unsigned depth = 0;
    longint unsigned start = cycle;
    longint unsigned base_results = result_beats_taken;
    int unsigned base_configs = stim.configs_accepted;
    bit hit = 1'b0;
    case (scenario)
      0: depth = random_range(1, 40);
      1: depth = random_below(BRICKS);
      2: depth = random_below(24);
      5: depth = random_range(1, 600);
      default: depth = 0;
    endcase
    while (!hit && !traffic_done) begin
      @(negedge clk);
      case (scenario)
        0: hit = stim.model.in_packet && stim.model.opcode == OP_LOAD && stim.model.beat_index >= depth;
        1: hit = stim.model.in_packet && stim.model.opcode == OP_FRAME && stim.model.beat_index >= depth;
        2: hit = stim.model.expected.size() != 0 && result_beats_taken >= base_results + depth;
        3: hit = stim.model.expected.size() >= 2;
        4: hit = stim.configs_accepted != base_configs;
        default: hit = cycle >= start + depth;
      endcase
    end

    // Line up half of the resets in a load with a body beat that moves at
    // the first reset edge. The ports are looked at after the falling edge,
    // once the bench has driven the beat, and rst_n falls before the next
    // rising edge.
    if (scenario == 0 && chance(50)) begin
      do begin
        @(negedge clk);
        #(low_ps / 8000.0);
      end while (!traffic_done && stim.model.in_packet && stim.model.opcode == OP_LOAD &&
                 !(pkt_valid === 1'b1 && pkt_ready === 1'b1));
    end else begin
      repeat (random_below(3)) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic reset_and_resume(int unsigned scenario);
    string names [6] = '{"a load", "a frame packet", "result output", "a waiting frame", "a configuration",
                         "a random cycle"};
    wait_for_trigger(scenario);
    if (traffic_done) begin
      $display("[%0d] reset during %s (traffic had ended)", cycle, names[scenario]);
    end else begin
      $display("[%0d] reset during %s", cycle, names[scenario]);
    end
    apply_reset();

    // Offer a header in the first cycle after reset
    case (random_below(3))
      0: begin
        $display("[%0d] frame right after reset, counts are zero", cycle);
        send_frame(50, 0, 1);
      end
      1: send_image_config();
      default: begin
        stim.queue_noop();
        transmit();
      end
    endcase

    // Check the partition that a cut load left, then restore the load
    if (stim.cut_load.size() != 0) begin
      int unsigned part = stim.cut_load[0][5:4];
      stim.plan_whole(part);
      $display("[%0d] checking partition %0d as the cut load left it: %0d and %0d whole records in rows 0 and 1",
               cycle, part, stim.plan[part][0], stim.plan[part][1]);
      send_config();
      send_frame(40, 0, 1);
      wait_results();
      $display("[%0d] sending the load cut by reset again", cycle);
      stim.packet_out = stim.cut_load;
      stim.cut_load.delete();
      transmit();
    end
    send_image_config();
    send_frame(40, 0, 1);
    wait_results();
  endtask

  // Offer a beat so that it moves at the first edge that samples rst_n low
  // pkt_ready comes from registers, so the level seen after a falling edge
  // holds at the next rising edge.
  task automatic reset_with_beat(beat_t beat);
    longint unsigned lost_before = lost_beats;
    longint unsigned offered = cycle;
    pkt_valid = 1'b0;
    while (pkt_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - offered > IDLE_LIMIT) begin
        fail($sformatf("pkt_ready stayed low for %0d cycles before beat %h", IDLE_LIMIT, beat[63:0]));
        finish_run();
      end
    end
    pkt_valid = 1'b1;
    pkt_data = beat;
    traffic_done = 1'b1;
    apply_reset();
    if (lost_beats != lost_before + 1 || lost_data !== beat) begin
      fail($sformatf("beat %h did not move at the first reset edge", beat[63:0]));
    end
  endtask

  // Count one row and check it against an all-ones frame
  task automatic check_row_ones(int unsigned part, int unsigned row, int unsigned count);
    stim.plan_zero();
    stim.plan[part][row] = count;
    send_config();
    for (int b = 0; b < BRICKS; b++) begin
      stim.obstacle[b] = '1;
    end
    stim.queue_obstacle();
    transmit();
    wait_results();
  endtask

  // Load body beat at the first reset edge
  // The row holds one record per beat with zero quads. A load of the same
  // layout under new IDs with all-ones quads is cut so that its body beat
  // number cut moves at the first edge that samples rst_n low. Against an
  // all-ones frame every record that the load wrote is then blocked and
  // every old one clear, and a beat written in part shows as a new ID
  // reported clear or an old one reported blocked.
  task automatic reset_at_load_beat(int unsigned beats, int unsigned cut);
    int unsigned part = random_below(PARTITIONS);
    int unsigned row = random_below(ROWS);
    store_image fresh = new();
    int unsigned fresh_ids[$];
    int unsigned old_ids[$];
    beat_t packet[$];
    $display("[%0d] reset: load of %0d beats into partition %0d row %0d, beat %0d at the first reset edge", cycle,
             beats, part, row, cut);

    // Load the old records and check them
    stim.clear_row(part, row);
    for (int k = 0; k < beats; k++) begin
      int unsigned index = random_below(BRICKS);
      logic [3:0] mask = stim.two_quad_mask();
      fresh_ids.push_back(stim.take_id());
      void'(fresh.place(part, row, stim.beat_record(fresh_ids[k], index, mask, 1'b1)));
      void'(stim.place(part, row, stim.beat_record(stim.take_id(), index, mask, 1'b0)));
    end
    old_ids = stim.row_ids[part][row];
    stim.queue_row(part, row);
    transmit();
    check_row_ones(part, row, beats);

    // Cut the new load at its chosen beat
    fresh.load_packet(part, row * (PAIRS / ROWS), beats, stim.header_noise, packet);
    for (int i = 0; i <= cut; i++) begin
      stim.packet_out.push_back(packet[i]);
    end
    transmit();
    reset_with_beat(packet[cut + 1]);

    // Check that the model kept the beats ahead of the cut and dropped the cut one
    for (int k = 0; k < beats; k++) begin
      int unsigned id = stim.model.store[part][row][4 * k][HDR_EDGE_LSB +: EDGE_BITS];
      if (id != ((k < cut) ? fresh_ids[k] : old_ids[k])) begin
        fail($sformatf("reference model holds edge %0d at beat %0d of the cut load", id, k));
      end
    end

    // Check the row as the cut left it
    $display("[%0d] checking the row as the cut load left it: %0d records blocked, %0d clear", cycle, cut,
             beats - cut);
    check_row_ones(part, row, beats);

    // Load ordinary records into the row again
    foreach (fresh_ids[k]) begin
      stim.id_pool.push_back(fresh_ids[k]);
    end
    fill_reset_row(part, row);
    stim.queue_row(part, row);
    transmit();
  endtask

  // Frame body beat at the first reset edge
  // The beat must complete no frame. No frame is outstanding after the
  // reset, so any result beat before the next frame fails the scoreboard.
  // A bank that the beat wrote cannot be seen at the ports, because every
  // frame writes all its bricks before it is checked.
  task automatic reset_at_frame_beat(int unsigned brick);
    beat_t packet[$];
    $display("[%0d] reset: brick %0d of a frame at the first reset edge", cycle, brick);
    for (int b = 0; b < BRICKS; b++) begin
      stim.obstacle[b] = random_beat();
    end
    stim.queue_obstacle();
    packet = stim.packet_out;
    stim.packet_out.delete();
    for (int i = 0; i <= brick; i++) begin
      stim.packet_out.push_back(packet[i]);
    end
    transmit();
    reset_with_beat(packet[brick + 1]);
    stim.queue_noop();
    transmit();
    wait_cycles(RESULT_SETTLE);
    send_image_config();
    send_frame(40, 0, 1);
    wait_results();
  endtask

  task automatic run_reset();
    $display("reset: resets of minimum length in mid-traffic, each followed by a header at once");
    stim.image.reserved_noise = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int r = 0; r < ROWS; r++) begin
        fill_reset_row(p, r);
      end
    end
    stim.queue_all_rows();
    transmit();
    send_image_config();
    send_frame(33, 0, 1);
    wait_results();

    // Move load and frame body beats at the first reset edge
    begin
      int unsigned beats = random_range(3, 8);
      reset_at_load_beat(1, 0);
      reset_at_load_beat(beats, random_range(1, beats - 1));
      reset_at_frame_beat(BRICKS - 1);
      reset_at_frame_beat(random_below(BRICKS - 1));
    end
    ready_percent = 70;
    gap_percent = 10;
    gap_max = 3;
    for (int i = 0; i < 10; i++) begin
      int unsigned scenario = (i < 6) ? i : (chance(50) ? 0 : random_below(6));
      traffic_done = 1'b0;
      stim.cut_load.delete();
      fork
        begin
          reset_traffic(scenario);
          traffic_done = 1'b1;
        end
        reset_and_resume(scenario);
      join
    end
  endtask

  // Test stalls
  task automatic run_stalls();
    $display("stalls: hit-heavy traffic with long res_ready stalls and pkt_valid gaps");
    stim.image.reserved_noise = 1'b1;
    stim.build_rows(40, stim.shape(1, 4, 1, 3, 4, 0, 20, -1));
    gap_percent = 30;
    gap_max = 6;
    drop_percent = 20;
    stim.queue_all_rows();
    transmit();
    send_image_config();
    ready_percent = 60;
    long_stall_per_mille = 2;
    stall_min = 200;
    stall_max = 3000;
    for (int f = 0; f < 6; f++) begin
      if (f % 2 == 0) begin
        stall_left = random_range(1500, 3000);
      end
      send_frame(80, 60, 1);
    end
    wait_results();

    // Change the store and counts between stalled frames
    stim.clear_row(1, 1);
    void'(stim.fill_row(1, 1, 60, stim.shape(1, 3, 1, 2, 3, 0, 0, -1)));
    stim.queue_row(1, 1);
    transmit();
    stim.plan_image();
    stim.plan[2][0] = 0;
    send_config();
    ready_percent = 30;
    for (int f = 0; f < 4; f++) begin
      send_frame(90, 80, 2);
    end
    wait_results();
  endtask

  // Test banks
  task automatic run_banks();
    int residue;
    $display("banks: one lane's requests alternate banks holding different data");
    stim.image.reserved_noise = 1'b1;
    stim.build_bank_walk_rows();
    stim.queue_all_rows();
    transmit();

    // Every lane alone, then all together
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        stim.plan_lane(p, l);
        send_config();
        $display("[%0d] banks: partition %0d lane %0d alone", cycle, p, l);
        stim.bank_walk_frame();
        stim.queue_obstacle();
        transmit();
        wait_results();
      end
    end
    send_image_config();
    stim.queue_obstacle();
    stim.queue_obstacle();
    transmit();
    wait_results();

    // All lanes on one bank
    residue = random_below(BANKS);
    $display("[%0d] banks: every brick of every record in bank %0d", cycle, residue);
    stim.build_rows(24, stim.shape(2, 8, 1, 3, 4, 0, 20, int'(residue)));
    stim.queue_all_rows();
    transmit();
    send_image_config();
    for (int f = 0; f < 3; f++) begin
      send_frame(33, 0, 2);
    end
    wait_results();

    // Short records between runs of empty ones, first in any bank, then in one
    for (int round = 0; round < 2; round++) begin
      residue = (round == 0) ? -1 : random_below(BANKS);
      $display("[%0d] banks: short records between runs of empty ones, bricks in %s", cycle,
               (round == 0) ? "every bank" : $sformatf("bank %0d", residue));
      stim.build_short_rows(residue);
      stim.queue_all_rows();
      transmit();
      send_image_config();
      for (int f = 0; f < 6; f++) begin
        send_frame(random_range(10, 90), 100, 1);
      end
      wait_results();
      ready_percent = 40;
      for (int f = 0; f < 2; f++) begin
        send_frame(50, 100, 2);
      end
      wait_results();
      ready_percent = 100;
    end

    // Equal work for every lane on each bank in turn
    for (int bank = 0; bank < BANKS; bank++) begin
      stim.build_even_rows(bank, 4, 32);
      stim.queue_all_rows();
      transmit();
      send_image_config();
      send_frame(0, 0, 1);
      wait_results();
      check_even_finish(bank);
    end
  endtask

  // Compare the cycles in which lanes with equal work finish
  // With the queue head of every lane waiting on one bank, round robin serves
  // each lane once in every round of grants, so lanes with the same requests
  // finish within a few rounds of each other. A lane that the arbiter favours
  // or passes over ends far from the rest.
  function automatic void check_even_finish(int unsigned bank);
    longint unsigned earliest = '1;
    longint unsigned latest = 0;
    int unsigned early_lane = 0;
    int unsigned late_lane = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        longint unsigned finish = 0;
        for (int r = 0; r < ROWS; r++) begin
          if (LANES == 1 || r == l) begin
            foreach (stim.row_ids[p][r][i]) begin
              if (result_cycle[stim.row_ids[p][r][i]] > finish) begin
                finish = result_cycle[stim.row_ids[p][r][i]];
              end
            end
          end
        end
        if (finish < earliest) begin
          earliest = finish;
          early_lane = p * LANES + l;
        end
        if (finish > latest) begin
          latest = finish;
          late_lane = p * LANES + l;
        end
      end
    end
    $display("[%0d] banks: equal lanes on bank %0d finished between cycle %0d (lane %0d) and %0d (lane %0d)", cycle,
             bank, earliest, early_lane, latest, late_lane);
    if (latest - earliest > EVEN_SPREAD_LIMIT) begin
      fail($sformatf("equal lanes on bank %0d finished %0d cycles apart, more than %0d", bank, latest - earliest,
                     EVEN_SPREAD_LIMIT));
    end
  endfunction

  // Test datapath
  task automatic run_datapath();
    int unsigned frames = 0;
    $display("datapath: single obstacle bits through every edge-data path, then shuffled loads");
    stim.image.reserved_noise = 1'b1;

    // Walk single bits from the first frame after reset
    stim.build_walk_rows();
    stim.queue_all_rows();
    transmit();
    send_image_config();
    $display("[%0d] datapath: %0d records of one brick in every row, %0d paths to hit", cycle, WALK_RECORDS,
             stim.walk_missing());
    while (stim.walk_missing() != 0 && frames < WALK_FRAME_LIMIT) begin
      stim.walk_frame();
      stim.queue_obstacle();
      transmit();
      frames += 1;
      if (frames % 8 == 0) begin
        $display("[%0d] datapath: %0d walk frames sent, %0d paths left", cycle, frames, stim.walk_missing());
      end
    end
    wait_results();
    $display("[%0d] datapath: walk ended after %0d frames", cycle, frames);
    if (stim.walk_missing() != 0) begin
      fail($sformatf("walk left %0d paths without a hit after %0d frames, first %s", stim.walk_missing(), frames,
                     stim.walk_first_missing()));
    end

    // Load new rows in shuffled packets
    $display("[%0d] datapath: new rows loaded in shuffled one-beat packets", cycle);
    stim.build_rows(20, stim.shape(1, 8, 1, 4, 4, 5, 20, -1));
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int r = 0; r < ROWS; r++) begin
        stim.queue_row_scrambled(p, r);
      end
    end
    transmit();
    send_image_config();
    send_frame(40, 0, 1);
    send_frame(20, 50, 2);
    wait_results();
  endtask

  // Test records
  task automatic run_records();
    $display("records: short records that hit on their first brick, then long runs of empty records");
    stim.image.reserved_noise = 1'b1;

    // Records of 1 to 3 bricks, most hitting on the first
    stim.build_rows(60, stim.shape(1, 3, 1, 2, 4, 0, 0, -1));
    stim.queue_all_rows();
    transmit();
    send_image_config();
    send_frame(90, 100, 1);
    send_frame(100, 100, 2);
    send_frame(70, 100, 1);
    wait_results();
    ready_percent = 40;
    send_frame(95, 100, 1);
    wait_results();
    ready_percent = 100;

    // One full row of 255 records, most of them empty, behind a long stall
    $display("[%0d] records: 255 records in one row, long runs of empty records", cycle);
    stim.build_empty_runs();
    check_problems();
    stim.queue_all_rows();
    transmit();
    send_image_config();
    ready_low = 1'b1;
    send_frame(50, 100, 1);
    send_frame(20, 100, 1);
    wait_cycles(4000);
    ready_low = 1'b0;
    wait_results();
    ready_percent = 25;
    send_frame(50, 0, 2);
    wait_results();

    // One row of nothing but empty records
    stim.clear_row(3, 1);
    void'(stim.fill_row(3, 1, 60, stim.shape(0, 0, 0, 0, 1, 0, 0, -1)));
    stim.queue_row(3, 1);
    transmit();
    send_image_config();
    ready_percent = 100;
    send_frame(50, 0, 1);
    wait_results();

    // Long records blocked at their first brick
    // A lane stops walking a record once its hit returns, so that only the
    // bricks already in flight are spent. Issuing every brick would take at
    // least one cycle per brick, and the check allows half of that.
    $display("[%0d] records: %0d records of %0d bricks in every row, each blocked at its first brick", cycle,
             BLOCKED_RECORDS, BLOCKED_BRICKS);
    stim.build_blocked_rows(BLOCKED_RECORDS, BLOCKED_BRICKS);
    stim.queue_all_rows();
    transmit();
    send_image_config();
    for (int f = 0; f < 2; f++) begin
      longint unsigned complete;
      int unsigned serial = stim.model.frames_seen;
      stim.queue_obstacle();
      transmit();
      complete = cycle;
      wait_results();
      if (end_cycle.exists(serial)) begin
        $display("[%0d] records: blocked rows checked in %0d cycles, limit %0d", cycle, end_cycle[serial] - complete,
                 BLOCKED_LIMIT);
        if (end_cycle[serial] - complete > BLOCKED_LIMIT) begin
          fail($sformatf("rows of records blocked at their first brick took %0d cycles, more than %0d",
                         end_cycle[serial] - complete, BLOCKED_LIMIT));
        end
      end else begin
        fail($sformatf("frame %0d of blocked rows was not closed", serial));
      end
    end

    // One-brick hits behind a busy bank, then runs of empty records
    run_hit_then_empty();
  endtask

  // Records behind a busy bank, then runs of empty records
  // Every lane walks groups whose first record keeps its request queue full
  // on one bank, so that the one-brick record behind it returns late while
  // the walker reports the empty records and issues the next bricks. Frames
  // go back to back, so the next frame is written into the same bank while
  // the groups at the start of the rows are checked. The runs cover 17 to 48
  // empty records, every residue of a short record tag.
  task automatic run_hit_then_empty();
    int unsigned bank = random_below(BANKS);
    int unsigned hazard_frames[$];
    longint unsigned overlap = 0;
    hazard_watch = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int unsigned runs[$];

      // Pick the run lengths of this round
      case (round)
        1: begin
          for (int n = 33; n <= 40; n++) begin
            runs.push_back(n);
            runs.push_back(n - 16);
          end
        end
        2: begin
          for (int n = 41; n <= 48; n++) begin
            runs.push_back(n);
          end
        end
        default: begin
          for (int n = 17; n <= 32; n++) begin
            runs.push_back(n);
          end
        end
      endcase
      for (int i = runs.size() - 1; i > 0; i--) begin
        int unsigned j = random_below(i + 1);
        int unsigned swap = runs[i];
        runs[i] = runs[j];
        runs[j] = swap;
      end

      // Load the groups and check them in three frames back to back
      stim.build_hazard_rows(bank, runs);
      check_problems();
      stim.queue_all_rows();
      transmit();
      send_image_config();
      $display("[%0d] records: %0d groups of a hit behind bank %0d and %0d to %0d empty records", cycle, runs.size(),
               bank, runs.min()[0], runs.max()[0]);
      if (round == 3) begin
        $display("[%0d] records: res_ready held low while the first frame is checked", cycle);
      end
      ready_low = (round == 3);
      for (int f = 0; f < 3; f++) begin
        int unsigned serial = stim.model.frames_seen;
        hazard_kind[serial] = (f == 1) ? HAZARD_INVERTED : HAZARD_HIT;
        hazard_frames.push_back(serial);
        stim.hazard_frame(f == 1);
        stim.queue_obstacle();
        transmit();
        if (ready_low && f == 1) begin
          wait_cycles(1500);
          ready_low = 1'b0;
        end
      end
      wait_results();
      bank = (bank + 1) % BANKS;
    end
    hazard_watch = 1'b0;

    // Count the frame beats written while each of these frames was checked
    foreach (hazard_frames[i]) begin
      int unsigned serial = hazard_frames[i];
      longint unsigned start;
      if (!end_cycle.exists(serial) || !stim.frame_written.exists(serial)) begin
        continue;
      end
      start = stim.frame_written[serial];
      if (end_cycle.exists(serial - 1) && end_cycle[serial - 1] > start) begin
        start = end_cycle[serial - 1];
      end
      foreach (stim.frame_beat_at[k]) begin
        overlap += stim.frame_beat_at[k] >= start && stim.frame_beat_at[k] < end_cycle[serial];
      end
    end
    $display("[%0d] records: %0d groups checked, hit after the whole empty run in %0d, clear record after the hit in %0d",
             cycle, hazard_groups, hazard_late_hits, hazard_clear_after_hit);
    $display("[%0d] records: %0d frame beats written while these frames were checked", cycle, overlap);

    // Check that the stimulus still reaches the hazard
    // Only the order of results shows, from outside, that a hit came back
    // after its walker had passed the whole empty run, so a low count means
    // that the groups no longer test what they were built for.
    if (errors == 0 && (hazard_late_hits * 100 < hazard_groups * HAZARD_LATE_PERCENT || overlap == 0)) begin
      fail($sformatf("hit-then-empty groups no longer reach the hazard: %0d of %0d late hits, %0d frame beats",
                     hazard_late_hits, hazard_groups, overlap));
    end
  endtask

  // Test order
  task automatic run_order();
    $display("order: configuration and loads right behind frames, frames with no records");
    stim.image.reserved_noise = 1'b1;
    stim.build_rows(12, stim.shape(2, 6, 1, 4, 4, 5, 20, -1));
    stim.queue_all_rows();
    transmit();

    // All counts zero, then one row empty
    stim.plan_zero();
    send_config();
    send_frame(50, 0, 1);
    wait_results();
    $display("[%0d] order: three frames with all counts zero behind a stall", cycle);
    stall_left = 500;
    repeat (3) begin
      send_frame(50, 0, 1);
    end
    wait_results();
    stim.plan_image();
    stim.plan_empty_row();
    send_config();
    send_frame(40, 0, 1);
    send_frame(40, 0, 1);
    wait_results();

    // Configuration and loads queued behind checked and waiting frames
    for (int i = 0; i < 8; i++) begin
      int unsigned part = random_below(PARTITIONS);
      int unsigned row = random_below(ROWS);
      $display("[%0d] order: round %0d", cycle, i);
      gap_percent = (i % 2) ? 20 : 0;
      gap_max = 4;
      if (chance(75)) begin
        stall_left = random_range(100, 1500);
      end
      send_image_config();
      send_frame(40, 0, 1);
      if (chance(30)) begin
        stim.queue_noop();
      end
      send_frame(40, 0, 1);

      // Rewrite one row with new edges and change the counts
      stim.clear_row(part, row);
      void'(stim.fill_row(part, row, random_range(4, 16), stim.shape(1, 6, 1, 4, 4, 5, 20, -1)));
      stim.plan_image();
      stim.plan_empty_row();
      if (chance(50)) begin
        stim.queue_config();
        stim.queue_row(part, row);
      end else begin
        stim.queue_row(part, row);
        stim.queue_config();
      end
      transmit();
      send_frame(40, 0, 1);
      stim.plan_image();
      stim.queue_config();
      if (chance(50)) begin
        stim.queue_noop();
      end
      transmit();
      send_frame(40, 0, 1);
      wait_results();
    end
    gap_percent = 0;
  endtask

  // Test random
  task automatic run_random();
    $display("random: random layouts, packets, gaps and stalls");
    stim.image.reserved_noise = 1'b1;
    gap_percent = random_below(30);
    gap_max = random_range(1, 8);
    drop_percent = random_below(20);
    ready_percent = random_range(20, 100);
    long_stall_per_mille = random_below(2);
    stall_min = 50;
    stall_max = 2000;
    $display("random: gaps %0d%% up to %0d, drops %0d%%, ready %0d%%, long stalls %0d per mille",
             gap_percent, gap_max, drop_percent, ready_percent, long_stall_per_mille);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int r = 0; r < ROWS; r++) begin
        stim.random_layout(p, r);
      end
      stim.queue_random_load(p);
    end
    transmit();
    stim.plan_random();
    send_config();
    for (int op = 0; op < 30; op++) begin
      int unsigned pick = random_below(100);
      if (pick < 50) begin
        send_frame(random_below(101), random_below(101), random_below(4));
      end else if (pick < 62) begin
        stim.plan_random();
        send_config();
      end else if (pick < 72) begin
        int unsigned part = random_below(PARTITIONS);
        stim.random_layout(part, random_below(ROWS));
        stim.queue_random_load(part);
        stim.plan_random();
        stim.queue_config();
        transmit();
      end else if (pick < 82) begin
        stim.queue_noop();
        transmit();
      end else if (pick < 92) begin
        wait_results();
      end else begin
        wait_cycles(random_below(60));
      end
    end
    wait_results();
  endtask

  // Held header checks
  // A header must be taken in the cycle it is offered, and pkt_ready must then
  // stay low until the release, which falls after cycle earliest and at most
  // RELEASE_LIMIT cycles after cycle freed, the last result beat of the frame
  // whose end lets frame control take the header. The next beat must be taken
  // in the first cycle of the release.
  function automatic void check_release(string name, longint unsigned offered, longint unsigned earliest,
                                        longint unsigned freed);
    longint unsigned rise = held_taken + 1;
    while (ready_at.exists(rise) && !ready_at[rise]) begin
      rise += 1;
    end
    $display("[%0d] headers: %s offered in cycle %0d, taken in cycle %0d, pkt_ready low for %0d cycles", cycle, name,
             offered, held_taken, rise - held_taken - 1);
    $display("[%0d] headers: %s released in cycle %0d, next beat taken in cycle %0d, last result beat in cycle %0d",
             cycle, name, rise, held_next, freed);
    if (held_taken != offered) begin
      fail($sformatf("%s offered in cycle %0d was taken in cycle %0d, not at once", name, offered, held_taken));
    end
    if (rise <= earliest) begin
      fail($sformatf("%s released in cycle %0d, while frame control could not take it until after cycle %0d", name,
                     rise, earliest));
    end
    if (rise > freed + RELEASE_LIMIT) begin
      fail($sformatf("%s released in cycle %0d, more than %0d cycles after the last result beat in cycle %0d", name,
                     rise, RELEASE_LIMIT, freed));
    end
    if (held_next != rise) begin
      fail($sformatf("beat after the %s taken in cycle %0d, not in the first cycle %0d of the release", name,
                     held_next, rise));
    end
  endfunction

  // Check that beats first to last of the last transmit came in consecutive cycles
  // A load body beat may be followed by one idle cycle, because load beats can
  // be taken at half the clock rate.
  function automatic void check_back_to_back(string name, int unsigned first, int unsigned last);
    int unsigned next_header = 0;
    logic [3:0] opcode = '0;
    bit load_body = 1'b0;
    int unsigned idle = 0;
    for (int i = 0; i <= last && i < sent_at.size(); i++) begin
      bit header = (i == next_header);
      if (header) begin
        opcode = sent_beats[i][3:0];
        next_header = i + stim.packet_length(sent_beats[i]);
      end
      if (i > first) begin
        longint unsigned gap = sent_at[i] - sent_at[i - 1];
        if (gap > (load_body ? 2 : 1)) begin
          fail($sformatf("%s: beat %0d (%s, opcode %0d) taken %0d cycles after the one before, in cycle %0d", name, i,
                         header ? "header" : "body", opcode, gap, sent_at[i]));
        end
        idle += gap - 1;
      end
      load_body = !header && opcode == OP_LOAD;
    end
    $display("[%0d] headers: %s, beats %0d to %0d taken in cycles %0d to %0d with %0d idle cycles", cycle,
             name, first, last, sent_at[first], sent_at[last], idle);
  endfunction

  // Stall the results and fill the given number of frame buffers
  task automatic fill_frame_buffers(int unsigned frames);
    ready_low = 1'b1;
    repeat (frames) begin
      send_frame(40, 0, 1);
    end
    if (stim.model.expected.size() != frames) begin
      fail($sformatf("%0d frames outstanding after %0d were sent behind stalled results", stim.model.expected.size(),
                     frames));
      finish_run();
    end
  endtask

  // Send the queued packets, and let the results go after HOLD_CYCLES
  task automatic send_held();
    fork
      transmit();
      begin
        wait_cycles(HOLD_CYCLES);
        let_go_cycle = cycle;
        ready_low = 1'b0;
      end
    join
    held_taken = sent_at[0];
    held_next = sent_at[1];
  endtask

  // Frame header behind a checked and a waiting frame
  task automatic header_frame_held();
    int unsigned checked;
    longint unsigned offered;
    $display("[%0d] headers: frame header behind a checked and a waiting frame, pkt_valid kept high", cycle);
    fill_frame_buffers(2);
    checked = stim.model.expected[0].serial;
    stim.make_frame(40, 0, 1);
    stim.queue_obstacle();
    offered = cycle + 1;
    send_held();
    wait_results();
    check_release("frame header", offered, end_cycle[checked], end_cycle[checked]);
  endtask

  // Load header behind a checked frame, body offered once pkt_ready is high
  // The load rewrites a row that the checked frame counts, so that a write
  // before the check ends changes its results.
  task automatic header_load_held();
    int unsigned part = random_below(PARTITIONS);
    int unsigned row = random_below(ROWS);
    int unsigned checked;
    longint unsigned offered;
    $display("[%0d] headers: load of partition %0d row %0d behind a checked frame, body offered once pkt_ready is high",
             cycle, part, row);
    fill_frame_buffers(1);
    checked = stim.model.expected[0].serial;
    stim.clear_row(part, row);
    void'(stim.fill_row(part, row, HEADER_ROW_RECORDS, stim.shape(1, 4, 1, 3, 4, 0, 20, -1)));
    stim.queue_row(part, row);
    offered = cycle + 1;
    offer_on_ready = 1'b1;
    send_held();
    offer_on_ready = 1'b0;
    send_image_config();
    send_frame(40, 0, 1);
    wait_results();
    check_release("load header", offered, let_go_cycle, end_cycle[checked]);
  endtask

  // Configuration header behind a checked and a waiting frame, next header at once
  // The waiting frame must still be checked with the old counts and the next
  // frame with the new ones.
  task automatic header_config_held();
    int unsigned checked;
    int unsigned waiting;
    longint unsigned offered;
    $display("[%0d] headers: configuration behind a checked and a waiting frame, frame header right behind it", cycle);
    fill_frame_buffers(2);
    checked = stim.model.expected[0].serial;
    waiting = stim.model.expected[1].serial;
    stim.plan_random();
    stim.queue_config();
    stim.make_frame(40, 0, 1);
    stim.queue_obstacle();
    offered = cycle + 1;
    send_held();
    wait_results();
    check_release("configuration header", offered, end_cycle[checked], end_cycle[waiting]);
    send_image_config();
  endtask

  // Frames back to back, then a no-operation and a configuration at once
  // The configuration comes while the first frame is checked and the second
  // waits or is checked, so it is taken and then held.
  task automatic header_frames_back_to_back();
    int unsigned first = stim.model.frames_seen;
    $display("[%0d] headers: two frames, a no-operation and a configuration back to back, then a frame", cycle);
    wait_cycles(RELEASE_LIMIT);
    stim.make_frame(40, 0, 1);
    stim.queue_obstacle();
    stim.make_frame(40, 0, 1);
    stim.queue_obstacle();
    stim.queue_noop();
    stim.plan_image();
    stim.plan_empty_row();
    stim.queue_config();
    stim.make_frame(40, 0, 1);
    stim.queue_obstacle();
    transmit();
    held_taken = sent_at[2 * (BRICKS + 1) + 1];
    held_next = sent_at[2 * (BRICKS + 1) + 2];
    wait_results();
    check_back_to_back("frames, no-operation and configuration", 0, 2 * (BRICKS + 1) + 1);
    check_release("configuration header after a frame", sent_at[2 * (BRICKS + 1)] + 1, end_cycle[first],
                  end_cycle[first + 1]);
    send_image_config();
  endtask

  // Short packets back to back with nothing outstanding
  // A row is rewritten in one-beat loads mixed with no-operations and
  // configurations, and a frame checks the row and the last counts.
  task automatic header_short_packets();
    int unsigned part = random_below(PARTITIONS);
    int unsigned row = random_below(ROWS);
    int unsigned pairs;
    $display("[%0d] headers: partition %0d row %0d rewritten in one-beat loads between short packets", cycle, part,
             row);
    wait_cycles(RELEASE_LIMIT);
    stim.clear_row(part, row);
    void'(stim.fill_row(part, row, HEADER_ROW_RECORDS / 2, stim.shape(1, 4, 1, 3, 4, 0, 20, -1)));
    pairs = (stim.image.used[part][row] + 1) / 2;
    stim.queue_noop();
    stim.queue_config();
    for (int pair = 0; pair < pairs; pair += 2) begin
      stim.image.load_packet(part, row * (PAIRS / ROWS) + pair, 1, stim.header_noise, stim.packet_out);
      case (random_below(3))
        0: stim.queue_noop();
        1: begin
          stim.plan_random();
          stim.queue_config();
        end
        default: begin
        end
      endcase
    end
    stim.plan_image();
    stim.queue_config();
    stim.queue_noop();
    stim.make_frame(40, 0, 1);
    stim.queue_obstacle();
    transmit();
    check_back_to_back("short packets", 0, sent_at.size() - 1);
    wait_results();
  endtask

  // Reset while a header is held
  // After the reset the counts are zero, so the first frame must give one
  // empty beat. A held configuration that survived would count records, a
  // held frame would take the next beats as bricks, and a held load would
  // write them into the row that the last frame checks.
  task automatic header_reset(logic [3:0] opcode);
    string names [4] = '{"no-operation", "frame", "load", "configuration"};
    int unsigned part = random_below(PARTITIONS);
    int unsigned row = random_below(ROWS);
    longint unsigned base;
    longint unsigned start;
    $display("[%0d] headers: reset while a %s header is held", cycle, names[opcode]);
    fill_frame_buffers(2);
    case (opcode)
      OP_FRAME: begin
        stim.make_frame(40, 0, 1);
        stim.queue_obstacle();
      end
      OP_LOAD: stim.queue_row(part, row);
      default: begin
        stim.plan_random();
        stim.queue_config();
      end
    endcase
    traffic_done = 1'b0;
    base = pkt_taken;
    start = cycle;
    fork
      begin
        transmit();
        traffic_done = 1'b1;
      end
      begin
        longint unsigned taken;
        while (pkt_taken == base && cycle - start < HOLD_CYCLES) begin
          @(negedge clk);
        end
        taken = cycle;
        if (pkt_taken == base) begin
          fail($sformatf("%s header not taken within %0d cycles", names[opcode], HOLD_CYCLES));
        end
        wait_cycles(random_range(2, 40));
        for (longint unsigned c = taken + 1; c <= cycle; c++) begin
          if (ready_at[c] !== 1'b0) begin
            fail($sformatf("pkt_ready high in cycle %0d while the %s header taken in cycle %0d was held", c,
                           names[opcode], taken));
            break;
          end
        end
        apply_reset();
        ready_low = 1'b0;
        send_frame(40, 0, 1);
      end
    join
    stim.cut_load.delete();
    send_image_config();
    send_frame(40, 0, 1);
    wait_results();
  endtask

  // Test headers
  task automatic run_headers();
    $display("headers: headers held while frame control cannot take them, back-to-back headers, resets during a hold");
    stim.image.reserved_noise = 1'b1;
    stim.build_rows(HEADER_ROW_RECORDS, stim.shape(1, 4, 1, 3, 4, 0, 20, -1));
    stim.queue_all_rows();
    transmit();
    send_image_config();
    trace_on = 1'b1;
    header_frame_held();
    header_load_held();
    header_config_held();
    header_frames_back_to_back();
    header_short_packets();
    header_reset(OP_FRAME);
    header_reset(OP_LOAD);
    header_reset(OP_CONFIG);
    trace_on = 1'b0;
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    seed_random(seed);

    // Set the watchdog at a few times the usual length of each test
    if (cycle_limit == 0) begin
      case (test_name)
        "smoke": cycle_limit = 30000;
        "workload": cycle_limit = 60000;
        "reset": cycle_limit = 40000;
        "banks": cycle_limit = 60000;
        "records": cycle_limit = 80000;
        "order": cycle_limit = 60000;
        "datapath": cycle_limit = 80000;
        "headers": cycle_limit = 40000;
        default: cycle_limit = 100000;
      endcase
    end
    stim = new();
    $display("test %s seed %0d, clock period %0.3f ns, LANES %0d, cycle limit %0d", test_name, seed, period_ns, LANES,
             cycle_limit);

    power_up_reset();
    case (test_name)
      "smoke": run_smoke();
      "workload": run_workload();
      "reset": run_reset();
      "stalls": run_stalls();
      "banks": run_banks();
      "records": run_records();
      "order": run_order();
      "random": run_random();
      "datapath": run_datapath();
      "headers": run_headers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_results();
    wait_cycles(20);
    if (res_valid === 1'b1) begin
      fail("res_valid high after every frame was reported");
    end
    finish_run();
  end

endmodule
