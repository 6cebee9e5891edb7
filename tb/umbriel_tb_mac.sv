`timescale 1ns/1ps
// MAC model on the command and event streams.
module umbriel_tb_mac (
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_last,
  output logic [31:0] cmd_data,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic        evt_last,
  input  logic [31:0] evt_data
);

  import umbriel_tb_pkg::*;

  int event_expected_length = 0;
  int evt_words_before_hold = -1;
  bit evt_hold = 0;

  initial begin
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = '0;
    evt_ready = 1'b0;
  end

  // COMMAND DRIVER
  // The MAC never withdraws a word it has offered, reset or not.
  always @(posedge clk) begin
    command_word_t word;
    bit taken;
    send_due_releases();
    taken = cmd_valid && cmd_ready;
    if (taken) begin
      word = command_queue.pop_front();
      if (word.first) begin
        commands_started = int'(word.packet_number);
      end
      if (word.hold_after) begin
        command_hold = 1'b1;
      end
    end
    if (!cmd_valid || taken) begin
      if (command_queue.size() > 0 && !command_hold && $urandom_range(99) < cmd_valid_percent) begin
        cmd_valid <= 1'b1;
        cmd_data <= command_queue[0].data;
        cmd_last <= command_queue[0].last;
      end else begin
        cmd_valid <= 1'b0;
        cmd_data <= '0;
        cmd_last <= 1'b0;
      end
    end
  end

  // EVENT RECEIVER
  always @(posedge clk) begin
    if (!rst_n) begin
      event_length = 0;
    end else if (evt_valid && evt_ready) begin
      if (event_length == 0) begin
        event_expected_length = int'(evt_data[20:16]) + 1;
      end
      if (event_length < 40) begin
        event_buffer[event_length] = evt_data;
      end
      event_length++;
      if (event_length == evt_words_before_hold && event_buffer[0][31:28] == 4'(EVT_READ_DATA)) begin
        evt_hold = 1'b1;
      end
      if (evt_last != (event_length == event_expected_length)) begin
        fail($sformatf("event packet with header %h: evt_last on word %0d, count gives %0d words",
                       event_buffer[0], event_length, event_expected_length));
        event_length = evt_last ? 0 : event_length;
      end else if (evt_last) begin
        handle_event();
        event_length = 0;
      end
    end
    evt_ready <= !evt_hold && $urandom_range(99) < evt_ready_percent;
  end

  // Stall the event stream inside the next READ_DATA packet, to leave it half sent.
  task automatic hold_read_data_after(int words);
    evt_words_before_hold = words;
    evt_hold = 1'b0;
  endtask

  task automatic release_events();
    evt_words_before_hold = -1;
    evt_hold = 1'b0;
  endtask

endmodule
