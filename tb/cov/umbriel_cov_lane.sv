`timescale 1ns/1ps
// Front-end lane model with injected bytes, swapped words and timed resets.
module umbriel_cov_lane #(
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
  import umbriel_cov_pkg::*;

  logic [31:0] word;
  int          byte_index = -1;
  int          word_index = 0;
  int          instant = 0;
  bit          in_round = 0;
  bit          injecting = 0;
  int          reset_countdown = -1;

  // CLOCK AND DATA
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
    end else if (reset_countdown < 0 && rst_n == 1'b0) begin
      rst_n = 1'b1;
    end else if (reset_countdown > 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        rst_n = 1'b1;
        reset_countdown = -1;
        resets_applied[LANE]++;
      end
    end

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
      frame = byte_index < 2;
      if (reset_half_cycles[LANE] > 0 && byte_index == reset_after_byte[LANE]) begin
        rst_n = 1'b0;
        reset_countdown = reset_half_cycles[LANE];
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

  function automatic void start_word();
    int sample_word;
    if (!in_round && stream_started && instant < instants
        && $realtime >= stream_t0 + instant * instant_ns + round_delay_ns[LANE]) begin
      in_round = 1'b1;
      word_index = 0;
    end
    if (!in_round) begin
      return;
    end
    sample_word = word_index;
    if (swap_round[LANE] == instant && word_index inside {1, 2}) begin
      sample_word = 3 - word_index;
    end
    word = samples[instant * LANE_WORDS + LANE * CHANNELS + sample_word];
    byte_index = 0;
  endfunction

  function automatic void finish_word();
    if (core_cycle > word_cycle[instant][word_index]) begin
      word_cycle[instant][word_index] = core_cycle;
    end
    word_index++;
    if (word_index == CHANNELS) begin
      in_round = 1'b0;
      instant++;
      rounds_sent[LANE] = instant;
    end
  endfunction

endmodule
