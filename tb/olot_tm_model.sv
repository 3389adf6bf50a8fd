`timescale 1ns / 1ps

package olot_tm_model_pkg;

  localparam int SLICES = 4;
  localparam int CARRIERS = 4;
  localparam int FLOWS = 1024;
  localparam int MAX_PACKET_BYTES = 2048;
  localparam int SLICE_SEGMENTS = 256;

  typedef enum int {
    PKT_PENDING,
    PKT_QUEUED,
    PKT_SENT,
    PKT_DELETED,
    PKT_DROPPED,
    PKT_LOST
  } pkt_state_t;

  typedef enum int {
    PKT_GOOD,
    PKT_OVERSIZE,
    PKT_BAD_MIDDLE_KEEP,
    PKT_BAD_LAST_GAP,
    PKT_BAD_LAST_ZERO
  } pkt_kind_t;

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int flow_slice(int flow);
    return (flow >> 8) & 3;
  endfunction

  function automatic int flow_carrier(int flow);
    return (flow >> 3) & 3;
  endfunction

  function automatic int segments_of(int bytes);
    return (bytes + 31) / 32;
  endfunction

  function automatic int beats_of(int bytes);
    return (bytes + 15) / 16;
  endfunction

  function automatic logic [15:0] keep_of(int bytes);
    if (bytes >= 16) return 16'hFFFF;
    return 16'((32'd1 << bytes) - 1);
  endfunction

  function automatic logic [127:0] byte_mask(logic [15:0] keep);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++) mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  // reference model and scoreboard of the block, from the interface manual
  class olot_model;

    // packets, indexed by id
    int pkt_flow[$];
    int pkt_bytes[$];
    longint unsigned pkt_seed[$];
    pkt_state_t pkt_state[$];
    pkt_kind_t pkt_kind[$];
    int pkt_bad_beat[$];
    bit pkt_expect_drop[$];
    bit pkt_deletable[$];
    // stored or dropped, as the free list of a filling slice decides
    bit pkt_may_drop[$];
    longint pkt_done_cycle[$];
    int pkt_reserved[$];

    // stored packets of each flow, oldest first
    int flow_queue[FLOWS][$];

    // a delete's effect is not bounded in time, so packets stored soon after it may go too
    longint deletable_until[FLOWS];
    int delete_window = 1000;

    // first bytes, length and carrier of every packet of the run
    int key_owner[longint unsigned];

    // counts since the last core reset
    int enq_packets[SLICES];
    int deq_packets[SLICES];
    int drop_packets[SLICES];
    int del_segments[SLICES];
    int drop_oversize;
    int drop_malformed;

    // segments held in a slice or queued for it, an upper bound used to pace ingress
    int occupancy[SLICES];
    int carrier_backlog[CARRIERS];
    longint release_cycle[$];
    int release_slice[$];
    int release_carrier[$];
    int release_segments[$];

    // egress statistics
    longint flow_sent_bytes[FLOWS];
    longint carrier_sent_bytes[CARRIERS];
    longint packets_sent;
    longint last_sent_cycle[SLICES];

    longint unsigned rng_state;
    longint unsigned seed_counter;
    int errors;
    int error_limit = 20;
    int verbose = 0;

    function new(longint unsigned run_seed);
      rng_state = mix64(run_seed ^ 64'h5EED_0001);
      seed_counter = mix64(run_seed ^ 64'hDA7A_0002);
      clear_counts();
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR %0.1f ns: %s", $realtime, message);
    endfunction

    function int unsigned random();
      rng_state = mix64(rng_state);
      return rng_state[31:0];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(random() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random() % 100) < percent;
    endfunction

    function void clear_counts();
      for (int s = 0; s < SLICES; s++) begin
        enq_packets[s] = 0;
        deq_packets[s] = 0;
        drop_packets[s] = 0;
        del_segments[s] = 0;
        occupancy[s] = 0;
      end
      for (int c = 0; c < CARRIERS; c++) carrier_backlog[c] = 0;
      drop_oversize = 0;
      drop_malformed = 0;
      release_cycle.delete();
      release_slice.delete();
      release_carrier.delete();
      release_segments.delete();
    endfunction

    // packet contents

    function logic [127:0] beat_data(int id, int beat);
      longint unsigned low;
      longint unsigned high;
      low = mix64(pkt_seed[id] ^ (64'(2 * beat) * 64'hA24B_AED4_963E_E407));
      high = mix64(pkt_seed[id] ^ (64'(2 * beat + 1) * 64'hA24B_AED4_963E_E407));
      return {high, low};
    endfunction

    function int packet_beats(int id);
      return beats_of(pkt_bytes[id]);
    endfunction

    function logic [15:0] beat_keep(int id, int beat);
      int last;
      int remaining;
      logic [15:0] keep;
      last = packet_beats(id) - 1;
      remaining = pkt_bytes[id] - 16 * last;
      if (beat < last) keep = 16'hFFFF;
      else keep = keep_of(remaining);
      case (pkt_kind[id])
        PKT_BAD_MIDDLE_KEEP: if (beat == pkt_bad_beat[id]) keep = 16'hFFFF >> (1 + (pkt_seed[id] % 15));
        PKT_BAD_LAST_GAP: if (beat == last) keep = (remaining == 1) ? 16'h0002 : (keep & ~16'h0001);
        PKT_BAD_LAST_ZERO: if (beat == last) keep = 16'h0000;
        default: ;
      endcase
      return keep;
    endfunction

    function longint unsigned packet_key(int carrier, int bytes, logic [63:0] first_bytes);
      logic [127:0] mask;
      logic [63:0] prefix;
      mask = byte_mask(keep_of(bytes > 8 ? 8 : bytes));
      prefix = first_bytes & mask[63:0];
      return mix64(prefix ^ mix64(64'(carrier) << 32 | 64'(bytes)));
    endfunction

    // a new packet, whose first bytes, length and carrier are unique in the run
    function int new_packet(int flow, int bytes, pkt_kind_t kind = PKT_GOOD, bit expect_drop = 0,
                            bit grow = 1);
      int id;
      int tries;
      int slice;
      int carrier;
      bit unique_found;
      longint unsigned key;
      id = pkt_flow.size();
      unique_found = 1'b0;
      tries = 0;
      while (!unique_found && tries < 4096) begin
        seed_counter = mix64(seed_counter);
        key = packet_key(flow_carrier(flow), bytes, beat_low(seed_counter));
        unique_found = !key_owner.exists(key);
        tries++;
        if (!unique_found && tries % 16 == 0 && grow) bytes++;
      end
      if (!unique_found) error($sformatf("no unique contents for a packet of %0d bytes on flow %0d", bytes, flow));
      pkt_flow.push_back(flow);
      pkt_bytes.push_back(bytes);
      pkt_seed.push_back(seed_counter);
      pkt_state.push_back(PKT_PENDING);
      pkt_kind.push_back(kind);
      pkt_bad_beat.push_back(beats_of(bytes) > 1 ? range(0, beats_of(bytes) - 2) : 0);
      pkt_expect_drop.push_back(expect_drop);
      pkt_deletable.push_back(0);
      pkt_may_drop.push_back(0);
      pkt_done_cycle.push_back(0);
      pkt_reserved.push_back(kind == PKT_GOOD ? segments_of(bytes) : 65);
      key_owner[key] = id;
      slice = flow_slice(flow);
      carrier = flow_carrier(flow);
      occupancy[slice] += pkt_reserved[id];
      carrier_backlog[carrier] += pkt_reserved[id];
      return id;
    endfunction

    function logic [63:0] beat_low(longint unsigned seed);
      return mix64(seed ^ 64'h0);
    endfunction

    function void release_now(int id);
      int slice;
      int carrier;
      slice = flow_slice(pkt_flow[id]);
      carrier = flow_carrier(pkt_flow[id]);
      occupancy[slice] -= pkt_reserved[id];
      carrier_backlog[carrier] -= pkt_reserved[id];
      pkt_reserved[id] = 0;
    endfunction

    function void release_later(int id, longint cycle);
      release_cycle.push_back(cycle + 200);
      release_slice.push_back(flow_slice(pkt_flow[id]));
      release_carrier.push_back(flow_carrier(pkt_flow[id]));
      release_segments.push_back(pkt_reserved[id]);
      pkt_reserved[id] = 0;
    endfunction

    function void tick(longint cycle);
      while (release_cycle.size() > 0 && release_cycle[0] <= cycle) begin
        occupancy[release_slice[0]] -= release_segments[0];
        carrier_backlog[release_carrier[0]] -= release_segments[0];
        void'(release_cycle.pop_front());
        void'(release_slice.pop_front());
        void'(release_carrier.pop_front());
        void'(release_segments.pop_front());
      end
    endfunction

    // last beat of a packet accepted at ingress
    function void packet_done(int id, longint cycle);
      int flow;
      int slice;
      flow = pkt_flow[id];
      slice = flow_slice(flow);
      pkt_done_cycle[id] = cycle;
      // a bad packet that also ran out of segments in the slice is counted by both
      if (pkt_kind[id] == PKT_OVERSIZE) begin
        pkt_state[id] = PKT_DROPPED;
        drop_oversize++;
        if (pkt_expect_drop[id]) drop_packets[slice]++;
        release_later(id, cycle);
      end else if (pkt_kind[id] != PKT_GOOD) begin
        pkt_state[id] = PKT_DROPPED;
        drop_malformed++;
        if (pkt_expect_drop[id]) drop_packets[slice]++;
        release_later(id, cycle);
      end else if (pkt_expect_drop[id]) begin
        pkt_state[id] = PKT_DROPPED;
        drop_packets[slice]++;
        release_later(id, cycle);
      end else begin
        pkt_state[id] = PKT_QUEUED;
        if (!pkt_may_drop[id]) enq_packets[slice]++;
        flow_queue[flow].push_back(id);
        if (cycle <= deletable_until[flow]) pkt_deletable[id] = 1;
        if (verbose > 1) $display("flow %03h: packet %0d of %0d bytes stored at cycle %0d", flow, id, pkt_bytes[id], cycle);
      end
    endfunction

    // packet abandoned by a core reset before or during ingress
    function void packet_lost(int id);
      if (pkt_state[id] == PKT_PENDING || pkt_state[id] == PKT_QUEUED) pkt_state[id] = PKT_LOST;
    endfunction

    // whole packet received by the framer
    function void packet_out(int carrier, logic [127:0] beats[$], int bytes, longint cycle);
      longint unsigned key;
      int id;
      int flow;
      int slice;
      logic [127:0] mask;
      key = packet_key(carrier, bytes, beats[0][63:0]);
      if (!key_owner.exists(key)) begin
        error($sformatf("carrier %0d: a packet of %0d bytes (first bytes %h) matches no packet given to the block",
                        carrier, bytes, beats[0][63:0]));
        return;
      end
      id = key_owner[key];
      flow = pkt_flow[id];
      slice = flow_slice(flow);
      if (pkt_state[id] != PKT_QUEUED) begin
        error($sformatf("carrier %0d: packet %0d of flow %03h (%0d bytes) came out in state %s",
                        carrier, id, flow, bytes, pkt_state[id].name()));
        return;
      end
      if (flow_carrier(flow) != carrier) begin
        error($sformatf("packet %0d of flow %03h came out on carrier %0d", id, flow, carrier));
      end
      for (int beat = 0; beat < beats.size(); beat++) begin
        mask = byte_mask(beat == beats.size() - 1 ? keep_of(bytes - 16 * beat) : 16'hFFFF);
        if (((beats[beat] ^ beat_data(id, beat)) & mask) != '0) begin
          error($sformatf("packet %0d of flow %03h, beat %0d: data %h, expected %h", id, flow, beat,
                          beats[beat] & mask, beat_data(id, beat) & mask));
          break;
        end
      end
      while (flow_queue[flow].size() > 0 && flow_queue[flow][0] != id) begin
        int older;
        older = flow_queue[flow].pop_front();
        if (verbose > 0)
          $display("flow %03h: packet %0d skipped by packet %0d at cycle %0d", flow, older, id, cycle);
        if (pkt_may_drop[older]) begin
          pkt_state[older] = PKT_DROPPED;
          drop_packets[slice]++;
          release_now(older);
        end else if (pkt_deletable[older]) begin
          pkt_state[older] = PKT_DELETED;
          del_segments[slice] += segments_of(pkt_bytes[older]);
          release_now(older);
        end else begin
          error($sformatf("flow %03h: packet %0d (%0d bytes) came out before older packet %0d (%0d bytes), which was not deleted",
                          flow, id, bytes, older, pkt_bytes[older]));
          pkt_state[older] = PKT_LOST;
          release_now(older);
        end
      end
      void'(flow_queue[flow].pop_front());
      if (verbose > 1) $display("flow %03h: packet %0d of %0d bytes out at cycle %0d", flow, id, bytes, cycle);
      pkt_state[id] = PKT_SENT;
      if (pkt_may_drop[id]) enq_packets[slice]++;
      deq_packets[slice]++;
      release_now(id);
      flow_sent_bytes[flow] += bytes;
      carrier_sent_bytes[carrier] += bytes;
      packets_sent++;
      last_sent_cycle[slice] = cycle;
    endfunction

    // range delete accepted at the port
    // An exact delete is issued only while the flow is quiet (every packet linked, no turn), so its outcome is
    // known. Otherwise every packet that may be linked before the request acts becomes deletable.
    function int delete_accepted(int flow, int count, longint cycle, bit exact);
      int slice;
      int deleted;
      int id;
      slice = flow_slice(flow);
      if (count == 0) count = 1;
      deleted = 0;
      if (verbose > 0) begin
        $display("delete flow %03h count %0d accepted at cycle %0d%s", flow, count, cycle, exact ? ", exact" : "");
        for (int i = 0; i < flow_queue[flow].size(); i++)
          $display("  packet %0d: %0d segments, stored at cycle %0d", flow_queue[flow][i],
                   segments_of(pkt_bytes[flow_queue[flow][i]]), pkt_done_cycle[flow_queue[flow][i]]);
      end
      if (exact) begin
        while (flow_queue[flow].size() > 0 && deleted < count) begin
          id = flow_queue[flow].pop_front();
          pkt_state[id] = PKT_DELETED;
          deleted += segments_of(pkt_bytes[id]);
          release_now(id);
        end
        del_segments[slice] += deleted;
      end else begin
        for (int i = 0; i < flow_queue[flow].size(); i++) pkt_deletable[flow_queue[flow][i]] = 1;
        if (cycle + delete_window > deletable_until[flow]) deletable_until[flow] = cycle + delete_window;
      end
      return deleted;
    endfunction

    // packets still owed by the block, deletable ones aside
    function int outstanding();
      int count;
      count = 0;
      for (int flow = 0; flow < FLOWS; flow++)
        for (int i = 0; i < flow_queue[flow].size(); i++)
          if (!pkt_deletable[flow_queue[flow][i]] && !pkt_may_drop[flow_queue[flow][i]]) count++;
      return count;
    endfunction

    function void report_outstanding(int limit);
      int shown;
      shown = 0;
      for (int flow = 0; flow < FLOWS; flow++)
        for (int i = 0; i < flow_queue[flow].size(); i++) begin
          int id;
          id = flow_queue[flow][i];
          if (!pkt_deletable[id] && !pkt_may_drop[id] && shown < limit) begin
            $display("  flow %03h: packet %0d of %0d bytes, stored at cycle %0d, not sent", flow, id,
                     pkt_bytes[id], pkt_done_cycle[id]);
            shown++;
          end
        end
    endfunction

    // after draining, what is left was deleted or is an error
    function void finish_drain();
      for (int flow = 0; flow < FLOWS; flow++) begin
        while (flow_queue[flow].size() > 0) begin
          int id;
          id = flow_queue[flow].pop_front();
          if (pkt_may_drop[id]) begin
            pkt_state[id] = PKT_DROPPED;
            drop_packets[flow_slice(flow)]++;
          end else if (pkt_deletable[id]) begin
            int slice;
            slice = flow_slice(flow);
            pkt_state[id] = PKT_DELETED;
            del_segments[slice] += segments_of(pkt_bytes[id]);
          end else begin
            error($sformatf("flow %03h: packet %0d of %0d bytes was never sent", flow, id, pkt_bytes[id]));
            pkt_state[id] = PKT_LOST;
          end
          release_now(id);
        end
      end
    endfunction

    // a core reset loses everything stored or arriving
    function void core_reset();
      for (int id = 0; id < pkt_state.size(); id++) begin
        if (pkt_state[id] == PKT_PENDING || pkt_state[id] == PKT_QUEUED) pkt_state[id] = PKT_LOST;
        pkt_reserved[id] = 0;
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        flow_queue[flow].delete();
        deletable_until[flow] = 0;
      end
      clear_counts();
    endfunction

    function int flow_segments(int flow);
      int total;
      total = 0;
      for (int i = 0; i < flow_queue[flow].size(); i++) total += segments_of(pkt_bytes[flow_queue[flow][i]]);
      return total;
    endfunction

  endclass

endpackage
