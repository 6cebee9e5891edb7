diff --git a/rtl/umbriel_capture.sv b/rtl/umbriel_capture.sv
index a381fec..05d9a09 100644
--- a/rtl/umbriel_capture.sv
+++ b/rtl/umbriel_capture.sv
@@ -137,6 +137,7 @@ module umbriel_capture #(
   logic read_linked;
   logic tag_event;
   logic drop_event;
+  logic write_started;
 
   umbriel_async_fifo #(.WIDTH(32), .DEPTH(16)) u_fifo (
     .wr_clk     (lane_clk),
@@ -158,7 +159,18 @@ module umbriel_capture #(
   // A word out of order still goes to the FIFO, because the round assembler
   // needs it to drop the whole round on both antennas.
   assign tag_event  = word_valid & (~word_tag_ok | ~word_in_order);
-  assign drop_event = word_valid & word_tag_ok & ~fifo_accept;
+  assign drop_event = word_valid & word_tag_ok & ~fifo_accept & write_started;
+
+  // Words that arrive after a lane reset and before the write side first
+  // runs belong to the partial round that the reset drops, so they are not
+  // counted. A core reset alone leaves the flag set.
+  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
+    if (!lane_rst_n) begin
+      write_started <= 1'b0;
+    end else if (write_running) begin
+      write_started <= 1'b1;
+    end
+  end
 
   // LANE EVENT COUNTERS
   // Free-running Gray counts, cleared when the write side returns to reset.
diff --git a/rtl/umbriel_cmd_parser.sv b/rtl/umbriel_cmd_parser.sv
index 511f935..6277e6a 100644
--- a/rtl/umbriel_cmd_parser.sv
+++ b/rtl/umbriel_cmd_parser.sv
@@ -87,7 +87,7 @@ module umbriel_cmd_parser
       CMD_READ: begin
         if (!header_count_ok || !word_last) begin
           header_error = ERR_LENGTH;
-        end else if (header_end > 9'(REG_CHANNEL_STATE)) begin
+        end else if (header_end > 9'(REG_ROUND_STATUS)) begin
           header_error = ERR_ADDRESS;
         end else begin
           header_error = 8'd0;
diff --git a/rtl/umbriel_config_regs.sv b/rtl/umbriel_config_regs.sv
index b7d4d60..6873144 100644
--- a/rtl/umbriel_config_regs.sv
+++ b/rtl/umbriel_config_regs.sv
@@ -18,6 +18,7 @@ module umbriel_config_regs
 
   input  logic [31:0]           lane_status,
   input  logic [2*CHANNELS-1:0] channel_state,
+  input  logic [15:0]           round_status,
   output logic                  lane_status_clear,
 
   input  logic                  instant_tick,
@@ -51,7 +52,7 @@ module umbriel_config_regs
     soft_scale:       8'h40
   };
 
-  localparam logic [31:0] ID_VALUE = {16'h554D, 8'(LANES), 8'd1};
+  localparam logic [31:0] ID_VALUE = {16'h554D, 8'(LANES), 8'd2};
 
   settings_t staged;
   settings_t live;
@@ -127,6 +128,7 @@ module umbriel_config_regs
       REG_SOFT_SCALE:       read_data = 32'(live.soft_scale);
       REG_LANE_STATUS:      read_data = lane_status;
       REG_CHANNEL_STATE:    read_data = 32'(channel_state);
+      REG_ROUND_STATUS:     read_data = 32'(round_status);
       default:              read_data = '0;
     endcase
   end
diff --git a/rtl/umbriel_pcr.sv b/rtl/umbriel_pcr.sv
index 3c8f6b3..ab25550 100644
--- a/rtl/umbriel_pcr.sv
+++ b/rtl/umbriel_pcr.sv
@@ -119,6 +119,7 @@ module umbriel_pcr
   logic [31:0]           lane_status;
   logic [2*CHANNELS-1:0] channel_state;
   logic                  lane_status_clear;
+  logic [15:0]           round_status;
 
   // CAPTURE
   logic        cap0_valid;
@@ -258,6 +259,7 @@ module umbriel_pcr
     .read_data             (read_data),
     .lane_status           (lane_status),
     .channel_state         (channel_state),
+    .round_status          (round_status),
     .lane_status_clear     (lane_status_clear),
     .instant_tick          (instant_tick),
     .cfg_channel_enable    (cfg_channel_enable),
@@ -400,6 +402,9 @@ module umbriel_pcr
     .instant_now     (instant_now),
     .ring_fill       (ring_fill),
     .round_drop      (round_drop),
+    .status_clear    (lane_status_clear),
+    .skew_drops      (round_status[7:0]),
+    .skew_paired     (round_status[15:8]),
     .lane_down       (lane_down),
     .lane_event_valid(lane_event_valid),
     .lane_event_ready(lane_event_ready),
diff --git a/rtl/umbriel_pkg.sv b/rtl/umbriel_pkg.sv
index 5dc0494..953f5dd 100644
--- a/rtl/umbriel_pkg.sv
+++ b/rtl/umbriel_pkg.sv
@@ -60,6 +60,7 @@ package umbriel_pkg;
   localparam logic [7:0] REG_SOFT_SCALE       = 8'h07;
   localparam logic [7:0] REG_LANE_STATUS      = 8'h08;
   localparam logic [7:0] REG_CHANNEL_STATE    = 8'h09;
+  localparam logic [7:0] REG_ROUND_STATUS     = 8'h0A;
 
   // FRAME KINDS
   localparam logic [1:0] KIND_LTF1 = 2'd0;
diff --git a/rtl/umbriel_round_assembler.sv b/rtl/umbriel_round_assembler.sv
index 105ad6c..17c764f 100644
--- a/rtl/umbriel_round_assembler.sv
+++ b/rtl/umbriel_round_assembler.sv
@@ -31,6 +31,9 @@ module umbriel_round_assembler
 
   // LANE CONDITIONS
   output logic                round_drop,
+  input  logic                status_clear,
+  output logic [7:0]          skew_drops,
+  output logic [7:0]          skew_paired,   // lane 1 minus lane 0, core cycles
   output logic [1:0]          lane_down,
   output logic                lane_event_valid,
   input  logic                lane_event_ready,
@@ -359,6 +362,100 @@ module umbriel_round_assembler
     end
   end
 
+  // ROUNDS LOST TO LANE SKEW
+  // A round that is dropped for skew counts only if it was whole, so that a
+  // lane resuming mid-round or stray words between rounds count nothing. It
+  // is counted when the antenna's next round start reaches the head.
+  logic [1:0] skew_drop;
+  logic [1:0] skip_tracked;
+  logic [1:0] skip_whole;
+  logic [3:0] skip_words [2];
+  logic [1:0] skew_loss;
+
+  always_comb begin
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      skew_drop[antenna] = lanes_running && skip == 2'b00 && head_valid == 2'b11 && head[0].start
+                           && head[1].start && skew_large && earlier == 1'(antenna);
+      skew_loss[antenna] = lanes_running && skip_tracked[antenna] && skip[antenna] && head_valid[antenna]
+                           && head[antenna].start && skip_whole[antenna]
+                           && skip_words[antenna] == 4'(CHANNELS);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      skip_tracked <= 2'b00;
+      skip_whole   <= 2'b00;
+      skip_words   <= '{default: '0};
+    end else if (!lanes_running) begin
+      skip_tracked <= 2'b00;
+      skip_whole   <= 2'b00;
+      skip_words   <= '{default: '0};
+    end else begin
+      for (int antenna = 0; antenna < 2; antenna++) begin
+        if (skew_drop[antenna]) begin
+          skip_tracked[antenna] <= 1'b1;
+          skip_whole[antenna]   <= head[antenna].in_order;
+          skip_words[antenna]   <= 4'd1;
+        end else if (skip_tracked[antenna] && skip[antenna] && head_valid[antenna]) begin
+          if (head[antenna].start) begin
+            skip_tracked[antenna] <= 1'b0;
+          end else begin
+            skip_whole[antenna] <= skip_whole[antenna] & head[antenna].in_order;
+            if (skip_words[antenna] != 4'hF) begin
+              skip_words[antenna] <= skip_words[antenna] + 4'd1;
+            end
+          end
+        end
+      end
+    end
+  end
+
+  // ARRIVAL DIFFERENCE
+  // The block sees skew only modulo an instant, so the difference of the
+  // last round starts that were paired is kept for the MAC to compare with
+  // the skew of its board.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      skew_paired <= '0;
+    end else if (lanes_running && skip == 2'b00 && head_valid == 2'b11 && head[0].start && head[1].start
+                 && !skew_large && tag0 == tag1) begin
+      skew_paired <= head[1].arrival - head[0].arrival;
+    end
+  end
+
+  // The first loss after a reset or a clear raises one event, and later
+  // losses only count. A clear in the cycle of a loss counts that loss.
+  logic       skew_armed;
+  logic       skew_report;
+  logic       skew_lane;
+  logic       skew_sent;
+  logic [7:0] skew_base;
+  logic [8:0] skew_sum;
+  logic       skew_arm;
+
+  assign skew_base = status_clear ? 8'd0 : skew_drops;
+  assign skew_sum  = {1'b0, skew_base} + 9'(skew_loss[0]) + 9'(skew_loss[1]);
+  assign skew_arm  = status_clear | skew_armed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      skew_drops  <= '0;
+      skew_armed  <= 1'b1;
+      skew_report <= 1'b0;
+      skew_lane   <= 1'b0;
+    end else begin
+      skew_drops <= skew_sum[8] ? 8'hFF : skew_sum[7:0];
+      skew_armed <= skew_arm & ~|skew_loss;
+      if (|skew_loss && skew_arm && !skew_report) begin
+        skew_report <= 1'b1;
+        skew_lane   <= !skew_loss[0];
+      end else if (skew_sent) begin
+        skew_report <= 1'b0;
+      end
+    end
+  end
+
   // LANE STATUS EVENTS
   // Up and down alternate, so a lane keeps only the count of changes not yet
   // reported. A third change before the first is sent folds into one.
@@ -370,12 +467,15 @@ module umbriel_round_assembler
   always_comb begin
     event_load = 1'b0;
     event_lane = 1'b0;
+    skew_sent  = 1'b0;
     if (!lane_event_valid || lane_event_ready) begin
       if (changes[0] != 2'd0) begin
         event_load = 1'b1;
       end else if (changes[1] != 2'd0) begin
         event_load = 1'b1;
         event_lane = 1'b1;
+      end else if (skew_report) begin
+        skew_sent = 1'b1;
       end
     end
   end
@@ -412,6 +512,12 @@ module umbriel_round_assembler
         lane_event.event_type  <= EVT_LANE_STATUS;
         lane_event.field[15:8] <= reported_up[event_lane] ? 8'd2 : 8'd1;
         lane_event.field[0]    <= event_lane;
+      end else if (skew_sent) begin
+        lane_event_valid       <= 1'b1;
+        lane_event             <= '0;
+        lane_event.event_type  <= EVT_LANE_STATUS;
+        lane_event.field[15:8] <= 8'd3;
+        lane_event.field[0]    <= skew_lane;
       end else if (lane_event_ready) begin
         lane_event_valid <= 1'b0;
       end
