// Passes the rings' sample bursts to the synchronizer one burst at a time.
module umbriel_sample_merge
  import umbriel_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // SEEKS FROM THE SYNCHRONIZER
  input  logic                              seek_valid,
  input  logic [CH_BITS-1:0]                seek_channel,
  input  logic [EPOCH_BITS-1:0]             seek_epoch,
  input  logic [7:0]                        seek_instant,
  input  logic [7:0]                        seek_count,

  // SEEKS TO THE FETCHES
  output logic [LANES-1:0]                  ring_seek_valid,
  output logic [CH_BITS-1:0]                ring_seek_channel,
  output logic [EPOCH_BITS-1:0]             ring_seek_epoch,
  output logic [7:0]                        ring_seek_instant,
  output logic [7:0]                        ring_seek_count,

  // ABORT, REGISTERED COPY
  input  logic                              abort_valid,
  input  logic [CH_BITS-1:0]                abort_channel,
  input  logic [EPOCH_BITS-1:0]             abort_epoch,

  // FETCH OUTPUTS
  input  logic [LANES-1:0]                  run_request,
  output logic [LANES-1:0]                  run_grant,
  input  logic [LANES-1:0]                  fetch_valid,
  output logic [LANES-1:0]                  fetch_ready,
  input  logic [LANES-1:0][CH_BITS-1:0]     fetch_channel,
  input  logic [LANES-1:0][EPOCH_BITS-1:0]  fetch_epoch,
  input  logic [LANES-1:0][7:0]             fetch_instant,
  input  logic [LANES-1:0][63:0]            fetch_data,

  // SAMPLES TO THE SYNCHRONIZER
  output logic                              smp_valid,
  input  logic                              smp_ready,
  output logic [CH_BITS-1:0]                smp_channel,
  output logic [EPOCH_BITS-1:0]             smp_epoch,
  output logic [7:0]                        smp_instant,
  output logic [63:0]                       smp_data
);

  // SEEK ROUTING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_seek_valid   <= '0;
      ring_seek_channel <= '0;
      ring_seek_epoch   <= '0;
      ring_seek_instant <= '0;
      ring_seek_count   <= '0;
    end else begin
      for (int ring = 0; ring < LANES; ring++) begin
        ring_seek_valid[ring] <= seek_valid && seek_channel[CH_BITS-1:1] == (CH_BITS-1)'(ring)
                               && !(abort_valid && abort_channel == seek_channel && abort_epoch == seek_epoch);
      end
      if (seek_valid) begin
        ring_seek_channel <= seek_channel;
        ring_seek_epoch   <= seek_epoch;
        ring_seek_instant <= seek_instant;
        ring_seek_count   <= seek_count;
      end
    end
  end

  // BURST TOKEN
  // The token moves only after its holder lowers run_request, and then to
  // the next requesting ring after it.
  logic [LANES-1:0] last_owner;
  logic [LANES-1:0] next_owner;

  always_comb begin
    next_owner = run_grant & run_request;
    if (next_owner == '0) begin
      for (int step = LANES; step >= 1; step--) begin
        for (int ring = 0; ring < LANES; ring++) begin
          if (last_owner[(ring + LANES - step) % LANES] && run_request[ring]) begin
            next_owner = '0;
            next_owner[ring] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_grant  <= '0;
      last_owner <= LANES'(1) << (LANES - 1);
    end else begin
      run_grant <= next_owner;
      if (next_owner != '0) begin
        last_owner <= next_owner;
      end
    end
  end

  // SAMPLE OUTPUT
  logic                  out_free;
  logic                  in_valid;
  logic [CH_BITS-1:0]    in_channel;
  logic [EPOCH_BITS-1:0] in_epoch;
  logic [7:0]            in_instant;
  logic [63:0]           in_data;
  logic                  out_killed;

  always_comb begin
    in_valid   = 1'b0;
    in_channel = '0;
    in_epoch   = '0;
    in_instant = '0;
    in_data    = '0;
    for (int ring = 0; ring < LANES; ring++) begin
      if (run_grant[ring]) begin
        in_valid   = in_valid | fetch_valid[ring];
        in_channel = in_channel | fetch_channel[ring];
        in_epoch   = in_epoch | fetch_epoch[ring];
        in_instant = in_instant | fetch_instant[ring];
        in_data    = in_data | fetch_data[ring];
      end
    end
  end

  assign out_free    = !smp_valid || smp_ready;
  assign fetch_ready = run_grant & {LANES{out_free}};
  assign out_killed  = abort_valid && abort_channel == smp_channel && abort_epoch == smp_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid   <= 1'b0;
      smp_channel <= '0;
      smp_epoch   <= '0;
      smp_instant <= '0;
      smp_data    <= '0;
    end else begin
      if (out_free) begin
        smp_valid <= in_valid;
        if (in_valid) begin
          smp_channel <= in_channel;
          smp_epoch   <= in_epoch;
          smp_instant <= in_instant;
          smp_data    <= in_data;
        end
      end else if (out_killed) begin
        smp_valid <= 1'b0;
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(run_grant) <= 1)
        else $error("burst token held by more than one ring");
      assert ((fetch_valid & ~run_grant) == '0)
        else $error("samples from a ring without the token");
    end
  end
`endif

endmodule
