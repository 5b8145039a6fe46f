// Output scoreboard
`timescale 1ns/1ps

package mcp_tb_scoreboard_pkg;
  import mcp_tb_pkg::*;

  class mcp_tb_scoreboard;

    // Expected output of each meshlet under each view state
    int states;
    logic [15:0] table_entries[];
    logic [63:0] segments[];
    primitive_beat_t primitive_expected[];
    vertex_beat_t vertex_expected[];
    int first_beat_of_meshlet[];

    // Commits, in request order
    realtime request_time[$];
    realtime done_time[$];
    realtime cancel_time[$];
    int commit_state[$];

    // Meshlets and output beats since the last check, and the time the banks were last reset
    int segment;
    realtime bank_reset_time;
    int accepted_meshlet[$];
    realtime accepted_time[$];
    primitive_beat_t primitive_seen[$];
    vertex_beat_t vertex_seen[$];

    // Totals and the first primitive beat of each output meshlet
    longint first_beat_cycle[$];
    bit next_is_first;
    int errors;
    int checked_meshlets;
    int checked_primitive;
    int checked_vertex;
    int ambiguous_meshlets;

    localparam realtime NEVER = 1.0e30;

    function new();
      states = 0;
      segment = 0;
      bank_reset_time = 0.0;
      next_is_first = 1'b1;
      errors = 0;
      checked_meshlets = 0;
      checked_primitive = 0;
      checked_vertex = 0;
      ambiguous_meshlets = 0;
    endfunction

    // Record traffic

    function void descriptor_accepted(int meshlet, realtime now);
      accepted_meshlet.push_back(meshlet);
      accepted_time.push_back(now);
    endfunction

    function void primitive_accepted(primitive_beat_t beat, longint cycle);
      primitive_seen.push_back(beat);
      if (next_is_first) first_beat_cycle.push_back(cycle);
      next_is_first = beat[131];
    endfunction

    function void vertex_accepted(vertex_beat_t beat);
      vertex_seen.push_back(beat);
    endfunction

    // Record commits

    function void commit_requested(int state, realtime now);
      request_time.push_back(now);
      done_time.push_back(NEVER);
      cancel_time.push_back(NEVER);
      commit_state.push_back(state);
    endfunction

    function bit commit_pending();
      int last;
      last = request_time.size() - 1;
      return last >= 0 && done_time[last] == NEVER && cancel_time[last] == NEVER;
    endfunction

    function void commit_done(realtime now);
      if (commit_pending()) done_time[done_time.size() - 1] = now;
    endfunction

    function void commit_cleared(realtime now);
      if (commit_pending()) cancel_time[cancel_time.size() - 1] = now;
    endfunction

    // Find the banks a meshlet accepted at a given time may use

    function void bank_choice(realtime accepted, output int old_state, output int new_state, output int window);
      old_state = 0;
      new_state = -1;
      window = -1;
      foreach (request_time[i]) begin
        if (done_time[i] > bank_reset_time && done_time[i] <= accepted) old_state = commit_state[i];
        if (request_time[i] < accepted && accepted < done_time[i] && accepted < cancel_time[i]) begin
          new_state = commit_state[i];
          window = i;
        end
      end
    endfunction

    // Match one meshlet's expected stream at a position of the observed one

    function bit match_primitive(int start, int length, int position, bit prefix, output int next);
      next = position;
      for (int i = 0; i < length; i++) begin
        if (position + i >= primitive_seen.size()) begin
          next = primitive_seen.size();
          return prefix;
        end
        if (primitive_seen[position + i] !== primitive_expected[start + i]) return 1'b0;
      end
      next = position + length;
      return 1'b1;
    endfunction

    function bit match_vertex(int start, int length, int position, bit prefix, output int next);
      next = position;
      for (int i = 0; i < length; i++) begin
        if (position + i >= vertex_seen.size()) begin
          next = vertex_seen.size();
          return prefix;
        end
        if (vertex_seen[position + i] !== vertex_expected[start + i]) return 1'b0;
      end
      next = position + length;
      return 1'b1;
    endfunction

    function string primitive_text(primitive_beat_t beat);
      return $sformatf("last %0d count %0d data %032h", beat[131], beat[130:128], beat[127:0]);
    endfunction

    function string vertex_text(vertex_beat_t beat);
      return $sformatf("last %0d data %016h", beat[64], beat[63:0]);
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL scoreboard: %s", message);
    endfunction

    // Describe the first difference between one meshlet's expected beats and the observed ones

    function void describe(int meshlet, int state, int primitive_position, int vertex_position);
      logic [63:0] span;
      int start, length;
      span = segments[table_entries[meshlet * states + state]];
      start = int'(span[63:48]);
      length = int'(span[47:32]);
      for (int i = 0; i < length; i++) begin
        if (primitive_position + i >= primitive_seen.size()) begin
          fail($sformatf("meshlet %0d (beat %0d) with view state %0d: primitive beat %0d of %0d missing, expected %s",
                         meshlet, first_beat_of_meshlet[meshlet], state, i, length,
                         primitive_text(primitive_expected[start + i])));
          break;
        end
        if (primitive_seen[primitive_position + i] !== primitive_expected[start + i]) begin
          fail($sformatf("meshlet %0d (beat %0d) with view state %0d: primitive beat %0d of %0d (stream beat %0d) expected %s, got %s",
                         meshlet, first_beat_of_meshlet[meshlet], state, i, length, primitive_position + i,
                         primitive_text(primitive_expected[start + i]), primitive_text(primitive_seen[primitive_position + i])));
          break;
        end
      end
      start = int'(span[31:16]);
      length = int'(span[15:0]);
      for (int i = 0; i < length; i++) begin
        if (vertex_position + i >= vertex_seen.size()) begin
          fail($sformatf("meshlet %0d (beat %0d) with view state %0d: vertex beat %0d of %0d missing, expected %s",
                         meshlet, first_beat_of_meshlet[meshlet], state, i, length,
                         vertex_text(vertex_expected[start + i])));
          break;
        end
        if (vertex_seen[vertex_position + i] !== vertex_expected[start + i]) begin
          fail($sformatf("meshlet %0d (beat %0d) with view state %0d: vertex beat %0d of %0d (stream beat %0d) expected %s, got %s",
                         meshlet, first_beat_of_meshlet[meshlet], state, i, length, vertex_position + i,
                         vertex_text(vertex_expected[start + i]), vertex_text(vertex_seen[vertex_position + i])));
          break;
        end
      end
    endfunction

    // Check the segment: some choice of banks, switching once per commit window, must give the observed streams.
    // A core reset may cut the streams anywhere, so a prefix of the expected streams is then enough.

    function void check_segment(bit cut_by_reset);
      longint current[$];
      longint following[$];
      bit seen[longint];
      int previous_window;
      int errors_before;
      errors_before = errors;
      previous_window = -2;
      current.push_back(64'd0);

      for (int n = 0; n < accepted_meshlet.size(); n++) begin
        int meshlet, old_state, new_state, window;
        meshlet = accepted_meshlet[n];
        bank_choice(accepted_time[n], old_state, new_state, window);
        if (window >= 0) ambiguous_meshlets++;

        // Forget the switch of the previous commit window
        if (window != previous_window) begin
          seen.delete();
          following.delete();
          foreach (current[s]) begin
            longint key;
            key = current[s] & ~64'd1;
            if (!seen.exists(key)) begin
              seen[key] = 1'b1;
              following.push_back(key);
            end
          end
          current = following;
        end
        previous_window = window;

        // Advance every open choice by this meshlet
        seen.delete();
        following.delete();
        foreach (current[s]) begin
          int primitive_position, vertex_position;
          bit switched;
          primitive_position = int'(current[s] >> 33);
          vertex_position = int'((current[s] >> 1) & 64'hffff_ffff);
          switched = current[s][0];
          for (int choice = 0; choice < 2; choice++) begin
            int state, next_primitive, next_vertex;
            logic [15:0] entry;
            logic [63:0] span;
            longint key;
            if (choice == 1 && window < 0) continue;
            if (choice == 0 && switched) continue;
            state = choice == 1 ? new_state : old_state;
            entry = table_entries[meshlet * states + state];
            if (entry === 16'hffff || entry === 16'hxxxx) begin
              fail($sformatf("no expected output for meshlet %0d with view state %0d", meshlet, state));
              return;
            end
            span = segments[entry];
            if (!match_primitive(int'(span[63:48]), int'(span[47:32]), primitive_position, cut_by_reset, next_primitive))
              continue;
            if (!match_vertex(int'(span[31:16]), int'(span[15:0]), vertex_position, cut_by_reset, next_vertex))
              continue;
            key = (longint'(next_primitive) << 33) | (longint'(next_vertex) << 1) | longint'(switched | choice[0]);
            if (!seen.exists(key)) begin
              seen[key] = 1'b1;
              following.push_back(key);
            end
          end
        end

        // Report the furthest open choice when none matches
        if (following.size() == 0) begin
          longint best;
          best = current[0];
          foreach (current[s])
            if ((current[s] >> 33) + ((current[s] >> 1) & 64'hffff_ffff) > (best >> 33) + ((best >> 1) & 64'hffff_ffff))
              best = current[s];
          if (window < 0 || !best[0]) describe(meshlet, old_state, int'(best >> 33), int'((best >> 1) & 64'hffff_ffff));
          if (window >= 0 && new_state != old_state)
            describe(meshlet, new_state, int'(best >> 33), int'((best >> 1) & 64'hffff_ffff));
          if (errors == errors_before) fail($sformatf("meshlet %0d (beat %0d) matches no allowed view state",
                                                      meshlet, first_beat_of_meshlet[meshlet]));
          if (window >= 0)
            $display("  meshlet %0d was accepted during commit window %0d and may use view state %0d or %0d, switching once",
                     meshlet, window, old_state, new_state);
          return;
        end
        current = following;
      end

      // Every observed beat must belong to some meshlet
      foreach (current[s]) begin
        if (int'(current[s] >> 33) == primitive_seen.size() && int'((current[s] >> 1) & 64'hffff_ffff) == vertex_seen.size()) begin
          checked_meshlets += accepted_meshlet.size();
          checked_primitive += primitive_seen.size();
          checked_vertex += vertex_seen.size();
          return;
        end
      end
      begin
        int primitive_position, vertex_position;
        primitive_position = int'(current[0] >> 33);
        vertex_position = int'((current[0] >> 1) & 64'hffff_ffff);
        if (primitive_position < primitive_seen.size())
          fail($sformatf("unexpected primitive beat %0d after the last expected one: %s",
                         primitive_position, primitive_text(primitive_seen[primitive_position])));
        if (vertex_position < vertex_seen.size())
          fail($sformatf("unexpected vertex beat %0d after the last expected one: %s",
                         vertex_position, vertex_text(vertex_seen[vertex_position])));
      end
    endfunction

    // Check what arrived since the last check and start again; a core reset also resets the banks

    function void next_segment(bit cut_by_reset, realtime now);
      int meshlet_count;
      string scope;
      meshlet_count = accepted_meshlet.size();
      check_segment(cut_by_reset);
      scope = cut_by_reset ? " up to the core reset" : "";
      $display("[%0.1f ns] segment %0d checked%s: %0d meshlets, %0d primitive and %0d vertex beats",
               now, segment, scope, meshlet_count, primitive_seen.size(), vertex_seen.size());
      segment++;
      if (cut_by_reset) begin
        bank_reset_time = now;
        next_is_first = 1'b1;
      end
      accepted_meshlet.delete();
      accepted_time.delete();
      primitive_seen.delete();
      vertex_seen.delete();
    endfunction

  endclass

endpackage
