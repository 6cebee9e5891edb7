`timescale 1ns/1ps
// Four-state check of every lane tile's pins, bound into each tile of the six-lane top.
module xcheck_tile_pins
  import umbriel_pkg::*;
(
  input logic                     core_clk,
  input logic                     rst_n,
  input logic                     scan_en,
  input logic                     scan_mode,
  input logic [1:0]               scan_in,
  input logic [1:0]               scan_out,
  input logic [2:0]               lane_id,
  input logic                     ring_write_valid,
  input logic [8:0]               ring_write_address,
  input logic [63:0]              ring_write_data,
  input logic                     ring_instant_tick,
  input logic [7:0]               ring_instant,
  input logic [5:0]               ring_fill,
  input logic [7:0]               cfg_autocorr_threshold,
  input logic [7:0]               cfg_filter_threshold,
  input logic [11:0]              cfg_capture_margin,
  input logic                     abort_valid,
  input logic [CH_BITS-1:0]       abort_channel,
  input logic [EPOCH_BITS-1:0]    abort_epoch,
  input logic [1:0]               seek_load,
  input logic [1:0]               seek_valid,
  input logic [15:0]              seek_pointer,
  input logic                     flag_valid,
  input logic                     flag_ready,
  input logic [CH_BITS-1:0]       flag_channel,
  input logic                     flag_capture,
  input logic [7:0]               flag_start,
  input logic [15:0]              flag_p_re,
  input logic [15:0]              flag_p_im,
  input logic [STRENGTH_BITS-1:0] flag_strength,
  input logic [1:0]               flag_open,
  input logic                     fetch_seek_valid,
  input logic [CH_BITS-1:0]       fetch_seek_channel,
  input logic [EPOCH_BITS-1:0]    fetch_seek_epoch,
  input logic [7:0]               fetch_seek_instant,
  input logic [7:0]               fetch_seek_count,
  input logic                     fetch_request,
  input logic                     fetch_grant,
  input logic                     fetch_valid,
  input logic                     fetch_ready,
  input logic [CH_BITS-1:0]       fetch_channel,
  input logic [EPOCH_BITS-1:0]    fetch_epoch,
  input logic [7:0]               fetch_instant,
  input logic [63:0]              fetch_data,
  input logic                     fetch_drop_valid,
  input logic [CH_BITS-1:0]       fetch_drop_channel,
  input logic [EPOCH_BITS-1:0]    fetch_drop_epoch
);

  // The core reset reaches the tiles through the top's reset synchronizer.
  localparam int RESET_SETTLE = 4;
  localparam int REPORT_LIMIT = 10;

  string tile;
  int cycles_after_reset = 0;
  int checked = 0;
  int unknown = 0;
  int ring_writes = 0;
  int instants = 0;
  int flags = 0;
  int fetches = 0;

  // The tile's own path, for the reports
  initial begin
    string path;
    path = $sformatf("%m");
    tile = path;
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        tile = path.substr(0, index - 1);
        break;
      end
    end
  end

  task automatic check_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("%t FAIL %s.%s is %0b", $realtime, tile, name, value);
      end
    end
  endtask

  // PIN CHECKS
  // Pins are sampled on the falling clock edge, as at the block's ports.
  // Control pins must be known once the core reset has reached the tile,
  // and the fields of a transfer while its valid is high.
  always @(negedge core_clk) begin
    if (xcheck_tb.checking && !xcheck_tb.in_reset) begin
      cycles_after_reset++;
    end
    if (cycles_after_reset > RESET_SETTLE) begin
      checked++;
      if (rst_n !== 1'b1) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("%t FAIL %s.rst_n is %b after the core reset", $realtime, tile, rst_n);
        end
      end

      // inputs from the top
      check_known("scan_en", scan_en);
      check_known("scan_mode", scan_mode);
      check_known("scan_in", scan_in);
      check_known("lane_id", lane_id);
      check_known("ring_write_valid", ring_write_valid);
      check_known("ring_instant_tick", ring_instant_tick);
      check_known("ring_fill", ring_fill);
      check_known("cfg_autocorr_threshold", cfg_autocorr_threshold);
      check_known("cfg_filter_threshold", cfg_filter_threshold);
      check_known("cfg_capture_margin", cfg_capture_margin);
      check_known("abort_valid", abort_valid);
      check_known("seek_load", seek_load);
      check_known("seek_valid", seek_valid);
      check_known("flag_ready", flag_ready);
      check_known("flag_open", flag_open);
      check_known("fetch_seek_valid", fetch_seek_valid);
      check_known("fetch_grant", fetch_grant);
      check_known("fetch_ready", fetch_ready);
      if (ring_write_valid === 1'b1) begin
        check_known("ring_write_address", ring_write_address);
        check_known("ring_write_data", ring_write_data);
      end
      if (ring_instant_tick === 1'b1) begin
        check_known("ring_instant", ring_instant);
      end
      if (abort_valid === 1'b1) begin
        check_known("abort_channel", abort_channel);
        check_known("abort_epoch", abort_epoch);
      end
      if (seek_load !== 2'b00 || seek_valid !== 2'b00) begin
        check_known("seek_pointer", seek_pointer);
      end
      if (fetch_seek_valid === 1'b1) begin
        check_known("fetch_seek_channel", fetch_seek_channel);
        check_known("fetch_seek_epoch", fetch_seek_epoch);
        check_known("fetch_seek_instant", fetch_seek_instant);
        check_known("fetch_seek_count", fetch_seek_count);
      end

      // outputs to the top
      check_known("scan_out", scan_out);
      check_known("flag_valid", flag_valid);
      check_known("fetch_request", fetch_request);
      check_known("fetch_valid", fetch_valid);
      check_known("fetch_drop_valid", fetch_drop_valid);
      if (flag_valid === 1'b1) begin
        check_known("flag_channel", flag_channel);
        check_known("flag_capture", flag_capture);
        check_known("flag_start", flag_start);
        check_known("flag_p_re", flag_p_re);
        check_known("flag_p_im", flag_p_im);
        check_known("flag_strength", flag_strength);
      end
      if (fetch_valid === 1'b1) begin
        check_known("fetch_channel", fetch_channel);
        check_known("fetch_epoch", fetch_epoch);
        check_known("fetch_instant", fetch_instant);
        check_known("fetch_data", fetch_data);
      end
      if (fetch_drop_valid === 1'b1) begin
        check_known("fetch_drop_channel", fetch_drop_channel);
        check_known("fetch_drop_epoch", fetch_drop_epoch);
      end
    end
  end

  // TRAFFIC
  // The counts show that the lane traffic reached every tile.
  always @(posedge core_clk) begin
    if (cycles_after_reset > RESET_SETTLE) begin
      ring_writes += int'(ring_write_valid === 1'b1);
      instants += int'(ring_instant_tick === 1'b1);
      flags += int'(flag_valid === 1'b1 && flag_ready === 1'b1);
      fetches += int'(fetch_valid === 1'b1 && fetch_ready === 1'b1);
    end
  end

  final begin
    $display("xcheck tile %s: lane_id %0d, %0d cycles checked, %0d ring writes, %0d instants, %0d flags, %0d fetches, %0d unknown pins",
             tile, lane_id, checked, ring_writes, instants, flags, fetches, unknown);
  end

endmodule

bind umbriel_lane_tile xcheck_tile_pins u_xcheck_pins (.*);
