// Reference model of the send-link and return streams
package jpe_model_pkg;

  import jpe_pkg::*;

  localparam int BANK_LINES = 256;
  localparam int UNSENT_DEST = 2 ** MAP_DEST_W - 1;

  typedef struct {
    int dest;
    int lanes;
    logic [LINE_W-1:0] data;
    bit last;
    int batch;
  } send_line_t;

  typedef struct {
    int runs;
    int broadcast_lines;
    int tails;
    int lines [SLICES];
    bit flush;
    bit flagged;
  } batch_stats_t;

  function automatic int slice_of(int dest);
    return dest >> RANK_W;
  endfunction

  function automatic int device_of(int slice, int rank);
    return (slice << RANK_W) | rank;
  endfunction

  // Return beat contents: device, beat, lane and vector sequence number, so a
  // swapped lane, beat, vector or device shows in the data as well as in tuser.
  function automatic logic [LINE_W-1:0] return_beat(int device, int vector, int beat);
    logic [LINE_W-1:0] data;
    for (int k = 0; k < LANES; k++) begin
      data[LANE_W*k +: LANE_W] = {device[4:0], beat[2:0], k[2:0], vector[20:0]};
    end
    return data;
  endfunction

  class pack_model;

    int feature_dest [FEATURES];
    int features;
    int samples;
    logic [LANE_W-1:0] partial [POD_SIZE][$];
    int open_lines [SLICES];
    send_line_t expected [SLICES][$];
    batch_stats_t stats [$];

    function new();
      foreach (feature_dest[f]) feature_dest[f] = UNSENT_DEST;
      features = 1;
      samples = 16;
      core_reset();
    endfunction

    // Partial lines, bank state and every line not yet sent are lost in a core
    // reset. The feature map lives in SRAM and survives.
    function void core_reset();
      foreach (partial[d]) partial[d].delete();
      foreach (open_lines[s]) open_lines[s] = 0;
      foreach (expected[s]) expected[s].delete();
    endfunction

    function void set_map(int feature, int dest);
      feature_dest[feature] = dest;
    endfunction

    function int pending_lines();
      int count = 0;
      foreach (expected[s]) count += expected[s].size();
      return count;
    endfunction

    // A bank closes by itself at 256 lines, which leaves its last flag clear
    function void write_line(int dest, int lanes, int batch, ref batch_stats_t stat);
      send_line_t line;
      int slice;
      slice = slice_of(dest);
      line.dest = dest;
      line.lanes = lanes;
      line.data = '0;
      line.last = 0;
      line.batch = batch;
      for (int k = 0; k < lanes; k++) begin
        line.data[LANE_W*k +: LANE_W] = partial[dest][k];
      end
      expected[slice].push_back(line);
      stat.lines[slice]++;
      open_lines[slice]++;
      if (open_lines[slice] == BANK_LINES) begin
        open_lines[slice] = 0;
      end
    endfunction

    // lengths[f * samples + s] is the length of feature f in sample s, and
    // indices holds the batch's indices in feature order. Returns the batch
    // number that tags its lines.
    function int add_batch(int unsigned lengths [], logic [LANE_W-1:0] indices [], bit flush, bit flagged);
      batch_stats_t stat;
      int totals [];
      int offsets [];
      int running;
      int number;

      number = stats.size();
      stat.runs = 0;
      stat.broadcast_lines = 0;
      stat.tails = 0;
      foreach (stat.lines[s]) stat.lines[s] = 0;
      stat.flush = flush;
      stat.flagged = flagged;

      // feature totals and offsets
      totals = new[features];
      offsets = new[features];
      running = 0;
      for (int f = 0; f < features; f++) begin
        totals[f] = 0;
        for (int s = 0; s < samples; s++) begin
          totals[f] += lengths[f * samples + s];
        end
        offsets[f] = running;
        running += totals[f];
      end

      // destinations in order, each one's features in descending order
      for (int d = 0; d < POD_SIZE; d++) begin
        if (!flagged) begin
          for (int f = features - 1; f >= 0; f--) begin
            if (feature_dest[f] == d && totals[f] > 0) begin
              stat.runs++;
              stat.broadcast_lines += (totals[f] + LANES - 1) / LANES;
              for (int i = 0; i < totals[f]; i++) begin
                partial[d].push_back(indices[offsets[f] + i]);
                if (partial[d].size() == LANES) begin
                  write_line(d, LANES, number, stat);
                  partial[d].delete();
                end
              end
            end
          end
        end
        if (flush && partial[d].size() > 0) begin
          stat.tails++;
          write_line(d, partial[d].size(), number, stat);
          partial[d].delete();
        end
      end

      // batch-end markers close only a bank that holds lines
      for (int s = 0; s < SLICES; s++) begin
        if (open_lines[s] > 0) begin
          expected[s][expected[s].size() - 1].last = 1;
          open_lines[s] = 0;
        end
      end

      stats.push_back(stat);
      return number;
    endfunction

  endclass

  class return_model;

    int ret_vectors [POD_SIZE];
    int order [$];
    int position;
    int sample;

    function new();
      foreach (ret_vectors[d]) ret_vectors[d] = 0;
      restart();
    endfunction

    // Sample-major, slices 0 to 3, ranks in order. A slice whose settings are
    // all zero has no entries and so is skipped.
    function void restart();
      order.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int r = 0; r < DESTS_PER_SLICE; r++) begin
          for (int v = 0; v < ret_vectors[device_of(s, r)]; v++) begin
            order.push_back(device_of(s, r));
          end
        end
      end
      position = 0;
      sample = 0;
    endfunction

    function int next_device();
      if (order.size() == 0) begin
        return -1;
      end
      return order[position];
    endfunction

    function void advance();
      position++;
      if (position == order.size()) begin
        position = 0;
        sample++;
      end
    endfunction

    function int beats_per_sample();
      return order.size() * VEC_BEATS;
    endfunction

  endclass

endpackage
