// Asynchronous FIFO whose write and read sides restart together after a reset of either.
module umbriel_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  localparam int ADDR_BITS = $clog2(DEPTH),
  localparam int PTR_BITS  = ADDR_BITS + 1
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_accept,    // word written at this edge
  output logic             wr_running,   // write side acknowledged by the read side
  output logic             wr_restart,   // write side clears its pointer at this edge

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_running,   // read side running, write side acknowledged
  output logic             rd_linked     // rd_running and the write side still requesting
);

  // GRAY CODE
  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  // STATES
  // Each side is reset by its own reset alone and learns of the other side's
  // reset through the handshake. The write side clears its pointer only once
  // the read side has dropped its acknowledge, and the read side clears its
  // pointer only once the write side has stopped running, so a pointer never
  // jumps while the other side uses it. Both pointers restart from zero.
  typedef enum logic [1:0] {
    WR_IDLE    = 2'd0,
    WR_REQUEST = 2'd1,
    WR_DOWN    = 2'd2,
    WR_RUN     = 2'd3
  } write_state_t;

  typedef enum logic [1:0] {
    RD_DOWN = 2'd0,
    RD_IDLE = 2'd1,
    RD_RUN  = 2'd3
  } read_state_t;

  write_state_t        write_state;
  logic                write_request;
  logic                write_run;
  logic [PTR_BITS-1:0] write_binary;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray_at_write;
  logic [PTR_BITS-1:0] read_binary_at_write;
  logic                read_ack_at_write;
  logic                write_full;

  read_state_t         read_state;
  logic [PTR_BITS-1:0] read_binary;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] write_gray_at_read;
  logic                write_request_at_read;
  logic                write_run_at_read;
  logic                read_restart;
  logic                read_take;
  logic                read_ack;

  // WRITE SIDE
  // The synchronizers have no reset. They sample through their own side's
  // reset, so a side leaves reset seeing the other side's true state, and no
  // reset of the other domain reaches them.
  umbriel_sync_bit #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_read_ack (
    .clk  (wr_clk),
    .rst_n(1'b1),
    .d    (read_ack),
    .q    (read_ack_at_write)
  );

  umbriel_sync_bit #(.WIDTH(PTR_BITS), .RESET_VALUE(1'b0)) u_sync_read_pointer (
    .clk  (wr_clk),
    .rst_n(1'b1),
    .d    (read_gray),
    .q    (read_gray_at_write)
  );

  assign read_binary_at_write = from_gray(read_gray_at_write);
  assign write_full           = (write_binary - read_binary_at_write) == PTR_BITS'(DEPTH);
  assign wr_running           = write_state == WR_RUN;
  assign wr_restart           = (write_state == WR_DOWN || write_state == WR_RUN) && !read_ack_at_write;
  assign wr_accept            = wr_valid & wr_running & read_ack_at_write & ~write_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_state   <= WR_DOWN;
      write_request <= 1'b0;
      write_run     <= 1'b0;
    end else begin
      case (write_state)
        WR_DOWN: begin
          if (!read_ack_at_write) begin
            write_state <= WR_IDLE;
          end
        end
        WR_IDLE: begin
          if (!read_ack_at_write) begin
            write_state   <= WR_REQUEST;
            write_request <= 1'b1;
          end
        end
        WR_REQUEST: begin
          if (read_ack_at_write && read_gray_at_write == '0) begin
            write_state <= WR_RUN;
            write_run   <= 1'b1;
          end
        end
        default: begin
          if (!read_ack_at_write) begin
            write_state   <= WR_IDLE;
            write_request <= 1'b0;
            write_run     <= 1'b0;
          end
        end
      endcase
    end
  end

  // The pointer has no reset. A lane reset that cleared it at once could show
  // the read side a pointer that was never written.
  always_ff @(posedge wr_clk) begin
    if (wr_restart) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (wr_accept) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      storage[write_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  umbriel_sync_bit #(.WIDTH(2), .RESET_VALUE(1'b0)) u_sync_write_state (
    .clk  (rd_clk),
    .rst_n(1'b1),
    .d    ({write_request, write_run}),
    .q    ({write_request_at_read, write_run_at_read})
  );

  umbriel_sync_bit #(.WIDTH(PTR_BITS), .RESET_VALUE(1'b0)) u_sync_write_pointer (
    .clk  (rd_clk),
    .rst_n(1'b1),
    .d    (write_gray),
    .q    (write_gray_at_read)
  );

  assign rd_running   = read_state == RD_RUN;
  assign rd_linked    = rd_running & write_request_at_read;
  assign read_restart = read_state == RD_DOWN && !write_run_at_read;
  assign read_take    = rd_linked & (read_gray != write_gray_at_read) & (~rd_valid | rd_ready);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_state <= RD_DOWN;
      read_ack   <= 1'b0;
    end else begin
      case (read_state)
        RD_DOWN: begin
          if (!write_run_at_read) begin
            read_state <= RD_IDLE;
          end
        end
        RD_IDLE: begin
          if (write_request_at_read && !write_run_at_read && write_gray_at_read == '0) begin
            read_state <= RD_RUN;
            read_ack   <= 1'b1;
          end
        end
        default: begin
          if (!write_request_at_read) begin
            read_state <= RD_DOWN;
            read_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // The pointer has no reset, for the same reason as the write pointer.
  always_ff @(posedge rd_clk) begin
    if (read_restart) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_take) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else if (!rd_linked) begin
      rd_valid <= 1'b0;
    end else if (read_take) begin
      rd_valid <= 1'b1;
      rd_data  <= storage[read_binary[ADDR_BITS-1:0]];
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
                   wr_running && read_ack_at_write
                   |-> write_binary - read_binary_at_write <= PTR_BITS'(DEPTH));
  assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
                   rd_linked |-> from_gray(write_gray_at_read) - read_binary <= PTR_BITS'(DEPTH));
  assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
                   rd_linked && $past(rd_linked)
                   |-> from_gray(write_gray_at_read) - from_gray($past(write_gray_at_read)) <= PTR_BITS'(1));
`endif

endmodule
