// Event stream output: whole packets from several sources, round robin.
module umbriel_event_port
  import umbriel_event_pkg::*;
#(
  parameter int SOURCES = 3,
  localparam int SOURCE_BITS = (SOURCES > 1) ? $clog2(SOURCES) : 1
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [SOURCES-1:0]           request_valid,
  output logic [SOURCES-1:0]           request_ready,
  input  event_request_t [SOURCES-1:0] request,

  output logic                         evt_valid,
  input  logic                         evt_ready,
  output logic [31:0]                  evt_data,
  output logic                         evt_last,
  output logic                         stream_held   // pin word not taken last cycle
);

  // ARBITER
  logic                   busy;
  logic [SOURCE_BITS-1:0] grant;
  logic [3:0]             word_index;
  logic [3:0]             packet_count;
  logic                   pick_found;
  logic [SOURCE_BITS-1:0] pick;

  // Search starts after the source served last, so each source waits for
  // at most one packet from every other source.
  always_comb begin
    pick_found = 1'b0;
    pick       = grant;
    for (int offset = SOURCES; offset >= 1; offset--) begin
      if (request_valid[(int'(grant) + offset) % SOURCES]) begin
        pick_found = 1'b1;
        pick       = SOURCE_BITS'((int'(grant) + offset) % SOURCES);
      end
    end
  end

  // SERIALIZER
  event_request_t selected;
  logic [31:0]    header;
  logic [31:0]    word;
  logic           word_last;
  logic           stream_ready;
  logic           word_taken;

  assign selected   = request[grant];
  assign header     = {selected.event_type, selected.channel, selected.epoch,
                       1'b0, selected.count, selected.field};
  assign word       = (word_index == 4'd0) ? header : selected.words[word_index - 4'd1];
  assign word_last  = word_index == packet_count;
  assign word_taken = busy & stream_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      grant        <= SOURCE_BITS'(SOURCES - 1);
      word_index   <= '0;
      packet_count <= '0;
    end else if (!busy) begin
      if (pick_found) begin
        busy         <= 1'b1;
        grant        <= pick;
        word_index   <= '0;
        packet_count <= request[pick].count;
      end
    end else if (word_taken) begin
      if (word_last) begin
        busy <= 1'b0;
      end else begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  always_comb begin
    request_ready = '0;
    request_ready[grant] = word_taken & word_last;
  end

  // PIN REGISTER
  umbriel_skid_buffer #(.WIDTH(32)) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (busy),
    .in_ready (stream_ready),
    .in_data  (word),
    .in_last  (word_last),
    .out_valid(evt_valid),
    .out_ready(evt_ready),
    .out_data (evt_data),
    .out_last (evt_last)
  );

  // STALL
  // A source that reports state rather than every change waits while this is
  // high, so that its changes still fold instead of queueing behind the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_held <= 1'b0;
    end else begin
      stream_held <= evt_valid & ~evt_ready;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  for (genvar source = 0; source < SOURCES; source++) begin : g_source_checks
    assert property (@(posedge clk) disable iff (!rst_n)
                     request_valid[source] && !request_ready[source]
                     |=> request_valid[source] && $stable(request[source]));
    assert property (@(posedge clk) disable iff (!rst_n)
                     request_valid[source] |-> request[source].count <= 4'd8);
  end
`endif

endmodule
