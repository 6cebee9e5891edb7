`timescale 1ns/1ps
// FEC decoder model with configurable back-pressure.
module umbriel_tb_fec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fec_valid,
  output logic        fec_ready,
  input  logic        fec_last,
  input  logic [63:0] fec_data
);

  import umbriel_tb_pkg::*;

  int expected_length = 0;
  int stall_phase = 0;

  initial begin
    fec_ready = 1'b0;
  end

  // PACKET RECEIVER
  always @(posedge clk) begin
    if (!rst_n) begin
      fec_length = 0;
    end else if (fec_valid && fec_ready) begin
      if (fec_length == 0) begin
        expected_length = fec_data[63:60] == 4'(FEC_SYMBOL) ? SYMBOL_BEATS + 1 : 1;
        if (fec_data[63:60] == 4'(FEC_SYMBOL) && fec_hold_channel >= 0 && int'(fec_data[59:56]) == fec_hold_channel
            && int'(fec_data[52:42]) == fec_hold_index) begin
          fec_ready_percent = 0;
          fec_hold_channel = -1;
          fec_hold_cycle = core_cycle;
        end
      end
      if (fec_length < 32) begin
        fec_buffer[fec_length] = fec_data;
      end
      fec_length++;
      if (fec_last != (fec_length == expected_length)) begin
        fail($sformatf("FEC packet with header %h: fec_last on beat %0d, its type gives %0d beats",
                       fec_buffer[0], fec_length, expected_length));
        fec_length = fec_last ? 0 : fec_length;
      end else if (fec_last) begin
        handle_fec();
        fec_length = 0;
      end
    end
  end

  // BACK-PRESSURE
  always @(posedge clk) begin
    stall_phase = fec_stall_period > 0 ? (stall_phase + 1) % fec_stall_period : 0;
    if (fec_stall_period > 0 && stall_phase < fec_stall_cycles) begin
      fec_ready <= 1'b0;
    end else begin
      fec_ready <= $urandom_range(99) < fec_ready_percent;
    end
  end

endmodule
