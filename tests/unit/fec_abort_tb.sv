`timescale 1ns / 1ps

module fec_abort_tb #(
  parameter int CHANNELS = 16
);

  import umbriel_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  int errors = 0;

  task automatic check(string name, bit condition);
    if (condition) $display("ok   %s", name);
    else begin
      $display("FAIL %s (%t)", name, $realtime);
      errors++;
    end
  endtask

  // ESTIMATOR AND FEC PORT
  logic [3:0]         cfg_ifo_range = 4'd2;
  logic [7:0]         cfg_soft_scale = 8'h40;
  logic               bin_valid = 1'b0;
  logic [3:0]         bin_channel = '0;
  logic [2:0]         bin_epoch = '0;
  logic               bin_antenna = 1'b0;
  logic [1:0]         bin_kind = '0;
  logic [10:0]        bin_symbol = '0;
  logic [6:0]         bin_index = '0;
  logic signed [15:0] bin_re = '0;
  logic signed [15:0] bin_im = '0;
  logic               bin_last = 1'b0;
  logic               est_stall;
  logic               abort_valid = 1'b0;
  logic [3:0]         abort_channel = '0;
  logic [2:0]         abort_epoch = '0;
  logic               pkt_end_valid = 1'b0;
  logic [3:0]         pkt_end_channel = '0;
  logic [2:0]         pkt_end_epoch = '0;
  logic               ifo_valid;
  logic [3:0]         ifo_channel;
  logic signed [4:0]  ifo_tones;
  logic               tcor_valid;
  logic [3:0]         tcor_channel;
  logic signed [15:0] tcor_drift;
  logic               est_valid;
  logic               est_ready;
  logic [63:0]        est_data;
  logic               est_last;
  logic               fec_valid;
  logic               fec_ready = 1'b0;
  logic [63:0]        fec_data;
  logic               fec_last;

  umbriel_estimator #(.CHANNELS(CHANNELS)) u_estimator (.*);

  umbriel_fec_port u_fec (
    .clk       (clk),
    .rst_n     (rst_n),
    .beat_valid(est_valid),
    .beat_ready(est_ready),
    .beat_data (est_data),
    .beat_last (est_last),
    .fec_valid (fec_valid),
    .fec_ready (fec_ready),
    .fec_data  (fec_data),
    .fec_last  (fec_last)
  );

  // PIN MONITOR
  // Packets are taken apart at the pins. The abort is raised when beat
  // abort_beat of the first SYMBOL packet after warm_up symbols is taken
  // (beat 0 is the header).
  int          ready_percent = 30;
  int          abort_beat = 10;
  int          warm_up = 3;
  int          beat_index = 0;
  logic [63:0] header;
  int          symbols_seen = 0;
  bit          abort_sent = 1'b0;
  int          aborted_channel = -1;
  int          aborted_epoch = -1;
  int          aborted_symbol = -1;
  bit          aborted_packet_open = 1'b0;
  int          aborted_packet_beats = 0;
  int          abort_markers = 0;
  int          abort_marker_index = -1;
  bit          marker_inside_packet = 1'b0;
  int          after_abort_symbols = 0;
  int          after_abort_ends = 0;

  function automatic bit same_stream(logic [63:0] beat);
    return int'(beat[59:56]) == aborted_channel && int'(beat[55:53]) == aborted_epoch;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      fec_ready <= $urandom_range(99) < ready_percent;
      abort_valid <= 1'b0;
      if (fec_valid && fec_ready) begin
        if (beat_index == 0) begin
          header = fec_data;
          if (fec_data[63:60] == FEC_SYMBOL) symbols_seen++;
          if (abort_markers == 0 && aborted_channel >= 0 && same_stream(fec_data)) begin
            if (fec_data[63:60] == FEC_ABORT) begin
              abort_markers++;
              abort_marker_index = int'(fec_data[52:42]);
              marker_inside_packet = aborted_packet_open;
            end
          end else if (abort_markers != 0 && same_stream(fec_data)) begin
            if (fec_data[63:60] == FEC_SYMBOL) after_abort_symbols++;
            if (fec_data[63:60] == FEC_END) after_abort_ends++;
            if (fec_data[63:60] == FEC_ABORT) abort_markers++;
          end
        end
        if (aborted_packet_open) begin
          aborted_packet_beats++;
          if (fec_last) aborted_packet_open = 1'b0;
        end
        if (!abort_sent && header[63:60] == FEC_SYMBOL && symbols_seen > warm_up && beat_index == abort_beat) begin
          abort_sent           = 1'b1;
          aborted_channel      = int'(header[59:56]);
          aborted_epoch        = int'(header[55:53]);
          aborted_symbol       = int'(header[52:42]);
          aborted_packet_open  = !fec_last;
          aborted_packet_beats = beat_index + 1;
          abort_valid   <= 1'b1;
          abort_channel <= header[59:56];
          abort_epoch   <= header[55:53];
        end
        beat_index = fec_last ? 0 : beat_index + 1;
      end
    end
  end

  // STIMULUS
  // Bins and controls of an estimator case, with the case's own checks left
  // out: once the abort is raised the stream's results differ from the case.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      bin_valid     <= 1'b0;
      pkt_end_valid <= 1'b0;
    end
  endtask

  initial begin
    string case_dir;
    int    fd;
    int    field [10];
    int    count;
    logic  in_frame0;
    int    drain;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "missing +case=DIR");
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("beat=%d", abort_beat));
    void'($value$plusargs("warm_up=%d", warm_up));
    fd = $fopen({case_dir, "/stimulus.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/stimulus.txt", case_dir);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    in_frame0 = 1'b0;
    drain = 0;
    forever begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4],
                      field[5], field[6], field[7], field[8], field[9]);
      if (count != 10) $fatal(1, "bad stimulus line");
      case (field[0])
        1: begin
          if (field[1] == 0 && !in_frame0) begin
            while (est_stall) idle(1);
          end
          in_frame0 = (field[1] == 0) && (field[9] == 0);
          @(posedge clk);
          bin_valid   <= 1'b1;
          bin_antenna <= field[1][0];
          bin_channel <= 4'(field[2]);
          bin_epoch   <= 3'(field[3]);
          bin_kind    <= 2'(field[4]);
          bin_symbol  <= 11'(field[5]);
          bin_index   <= 7'(field[6]);
          bin_re      <= 16'(field[7]);
          bin_im      <= 16'(field[8]);
          bin_last    <= field[9][0];
          if (field[1] == 1) begin
            idle(1);
            if (field[9] != 0) idle(15);
          end
        end
        2: idle(2);   // the case's own aborts are left out
        3: begin
          @(posedge clk);
          bin_valid       <= 1'b0;
          pkt_end_valid   <= 1'b1;
          pkt_end_channel <= 4'(field[1]);
          pkt_end_epoch   <= 3'(field[2]);
          idle(1);
        end
        4: idle(field[1]);
        6: begin
          cfg_ifo_range  = 4'(field[1]);
          cfg_soft_scale = 8'(field[2]);
        end
        7: begin
          drain = field[1];
          break;
        end
        default: $fatal(1, "unknown stimulus operation %0d", field[0]);
      endcase
    end
    idle(drain);
    ready_percent = 100;
    idle(20000);

    $display("     abort of channel %0d epoch %0d at beat %0d of symbol %0d", aborted_channel, aborted_epoch,
             abort_beat, aborted_symbol);
    check("abort raised inside a SYMBOL packet at the pins", abort_sent && abort_beat < 25);
    check("the SYMBOL packet is completed with 25 beats", !aborted_packet_open && aborted_packet_beats == 25);
    check("one ABORT for the epoch, after the packet's last beat", abort_markers == 1 && !marker_inside_packet);
    check("ABORT carries the index after the completed symbol", abort_marker_index == aborted_symbol + 1);
    check("no SYMBOL or END of the epoch after its ABORT", after_abort_symbols == 0 && after_abort_ends == 0);
    check("every packet framed at the pins", beat_index == 0);
    if (errors == 0) $display("PASS fec_abort_tb");
    else $display("FAIL fec_abort_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL fec_abort_tb: time-out");
    $finish;
  end

endmodule
