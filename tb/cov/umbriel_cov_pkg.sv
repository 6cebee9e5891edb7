`timescale 1ns/1ps
// Lane fault controls of the coverage testbench.
package umbriel_cov_pkg;

  // INJECTED BYTES
  // Each entry is {first, frame, data} for one edge, where first marks the
  // first byte of a pair, word or shifted word. The lane driver sends a unit
  // whole, starting on a rising edge, and only while no round is due, so the
  // rounds keep their one-per-instant schedule.
  logic [9:0] inject_bytes [2][$];

  // LANE RESETS
  // A request holds the lane reset for the given number of half cycles,
  // starting after the given byte of the next word (0 to 3).
  int reset_half_cycles [2] = '{default: 0};
  int reset_after_byte [2] = '{default: 0};
  int resets_applied [2] = '{default: 0};

  // One round on the lane goes out with two words swapped.
  int swap_round [2] = '{default: -1};

  // Each round on the lane starts this much later than its instant.
  real round_delay_ns [2] = '{default: 0.0};

  function automatic void inject_pair(int lane, bit frame_rise, bit frame_fall);
    inject_bytes[lane].push_back({1'b1, frame_rise, 8'hA5});
    inject_bytes[lane].push_back({1'b0, frame_fall, 8'h5A});
  endfunction

  function automatic void push_word_bytes(int lane, logic [31:0] word, bit first);
    inject_bytes[lane].push_back({first, 1'b1, word[31:24]});
    inject_bytes[lane].push_back({1'b0, 1'b1, word[23:16]});
    inject_bytes[lane].push_back({1'b0, 1'b0, word[15:8]});
    inject_bytes[lane].push_back({1'b0, 1'b0, word[7:0]});
  endfunction

  function automatic void inject_word(int lane, logic [31:0] word);
    push_word_bytes(lane, word, 1'b1);
  endfunction

  // A whole word shifted by one edge: the pairs read 0 1, 1 0, 0 0.
  function automatic void inject_late_word(int lane, logic [31:0] word);
    inject_bytes[lane].push_back({1'b1, 1'b0, 8'h00});
    push_word_bytes(lane, word, 1'b0);
    inject_bytes[lane].push_back({1'b0, 1'b0, 8'h00});
  endfunction

  function automatic bit injection_done();
    return inject_bytes[0].size() == 0 && inject_bytes[1].size() == 0;
  endfunction

endpackage
