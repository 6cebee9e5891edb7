`timescale 1ns/1ps
// Front-end lane model driving one antenna's rounds as center-aligned DDR.
module umbriel_tb_lane #(
  parameter int  LANE      = 0,
  parameter real PERIOD_NS = 20.0,
  parameter real PHASE_NS  = 0.0
) (
  output logic       clk,
  output logic       rst_n,
  output logic       frame,
  output logic [7:0] data
);

  import umbriel_tb_pkg::*;

  logic [31:0] word;
  int          byte_index = -1;
  int          word_index = 0;
  int          instant = 0;
  bit          in_round = 0;
  bit          bad_frame = 0;
  int          reset_countdown = 0;
  int          next_reset = 0;
  int          byte_reset_countdown = 0;
  bit          injecting = 0;

  // CLOCK AND DATA
  // Data moves a quarter period after each edge, so every byte is centered
  // on the edge that captures it.
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    frame = 1'b0;
    data = 8'h00;
    #(PHASE_NS);
    forever begin
      clk = 1'b1;
      #(PERIOD_NS / 4.0);
      drive(1'b0);
      #(PERIOD_NS / 4.0);
      clk = 1'b0;
      #(PERIOD_NS / 4.0);
      drive(1'b1);
      #(PERIOD_NS / 4.0);
    end
  end

  // BYTE SEQUENCER
  function automatic void send_injected();
    logic [9:0] entry;
    entry = inject_bytes[LANE].pop_front();
    frame = entry[8];
    data = entry[7:0];
  endfunction

  function automatic void drive(bit for_rising);
    if (lane_hold[LANE]) begin
      rst_n = 1'b0;
    end else if (byte_reset_countdown > 0) begin
      byte_reset_countdown--;
      if (byte_reset_countdown == 0) begin
        rst_n = 1'b1;
        resets_applied[LANE]++;
      end
    end else if (rst_n == 1'b0 && next_reset == 0 && lane_resets_done[LANE] == 0) begin
      rst_n = 1'b1;
    end
    if (reset_countdown > 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        rst_n = 1'b0;
      end
    end

    // Injected units go out whole between rounds
    if (injecting && inject_bytes[LANE].size() > 0 && !(for_rising && inject_bytes[LANE][0][9])) begin
      send_injected();
      return;
    end
    injecting = 1'b0;

    if (byte_index < 0 && for_rising) begin
      start_word();
      if (byte_index < 0 && inject_bytes[LANE].size() > 0) begin
        injecting = 1'b1;
        send_injected();
        return;
      end
    end
    if (byte_index >= 0) begin
      data = word[31 - 8 * byte_index -: 8];
      frame = bad_frame ? byte_index < 3 : byte_index < 2;
      if (reset_half_cycles[LANE] > 0 && byte_index == reset_after_byte[LANE]) begin
        rst_n = 1'b0;
        byte_reset_countdown = reset_half_cycles[LANE];
        reset_half_cycles[LANE] = 0;
      end
      if (byte_index == 3) begin
        finish_word();
        byte_index = -1;
      end else begin
        byte_index++;
      end
    end else begin
      data = 8'h00;
      frame = 1'b0;
    end
  endfunction

  function automatic real round_delay(int round);
    if (round >= late_first[LANE] && round < late_first[LANE] + late_count[LANE]) begin
      return round_delay_ns[LANE] + late_ns[LANE];
    end
    return round_delay_ns[LANE];
  endfunction

  function automatic void start_word();
    int sample_word;
    if (!in_round && stream_started && instant < instants
        && $realtime >= stream_t0 + instant * instant_ns + round_delay(instant)) begin
      in_round = 1'b1;
      word_index = 0;
      round_edge_ns[LANE][instant] = $realtime + PERIOD_NS / 4.0;
    end
    if (!in_round) begin
      return;
    end

    // Scheduled release lines up with the first byte of a word, so that the
    // first edge after the reset carries data.
    if (next_reset > 0 && rst_n == 1'b0 && reset_countdown == 0
        && instant == lane_release_instant[LANE][next_reset - 1]
        && word_index == lane_release_word[LANE][next_reset - 1]) begin
      rst_n = 1'b1;
      lane_resets_done[LANE]++;
    end

    if (omit_round[LANE] == instant && word_index == omit_word[LANE]) begin
      word_index++;
    end
    sample_word = word_index;
    if (swap_round[LANE] == instant && word_index inside {1, 2}) begin
      sample_word = 3 - word_index;
    end
    word = samples[instant * lane_words + LANE * channels + sample_word];
    bad_frame = 1'b0;
    for (int i = 0; i < frame_error_count[LANE]; i++) begin
      if (frame_error_instant[LANE][i] == instant && frame_error_word[LANE][i] == word_index) begin
        bad_frame = 1'b1;
      end
    end
    for (int i = 0; i < tag_error_count[LANE]; i++) begin
      if (tag_error_instant[LANE][i] == instant && tag_error_word[LANE][i] == word_index) begin
        word[31:28] = 4'hF;
      end
    end
    byte_index = 0;
  endfunction

  function automatic void finish_word();
    if (core_cycle > word_cycle[instant][word_index]) begin
      word_cycle[instant][word_index] = core_cycle;
    end
    word_index++;

    if (next_reset < lane_reset_count[LANE] && instant == lane_reset_instant[LANE][next_reset]
        && word_index == lane_reset_word[LANE][next_reset] % channels) begin
      reset_countdown = 2;
      next_reset++;
    end

    if (word_index == channels) begin
      in_round = 1'b0;
      if (next_reset < lane_reset_count[LANE] && instant == lane_reset_instant[LANE][next_reset]
          && lane_reset_word[LANE][next_reset] == channels) begin
        reset_countdown = 16;
        next_reset++;
      end
      instant++;
      rounds_sent[LANE] = instant;
    end
  endfunction

endmodule
