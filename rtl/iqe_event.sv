// Event messages for the fault, page request and invalidation completion sources.
// A raise makes its source pending. A pending source that is neither masked nor
// in flight is taken round-robin into the event writer register, with its
// EV_ADDR and EV_DATA as they stand, and is in flight from then until software
// writes its COMPLETE bit. Raises while a message is in flight or masked stay
// pending and are sent as one message later. While the register domain is in
// reset every source is cleared and nothing is sent; a message already in the
// writer register is still written.
module iqe_event (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          lite_reset_core_n,
  input  logic          lite_take,

  input  logic [2:0]    ev_raise,
  input  logic [185:0]  cfg_ev_addr,
  input  logic [95:0]   cfg_ev_data,
  input  logic [2:0]    cfg_ev_mask,
  input  logic [2:0]    wr_ev_complete,

  output logic          event_wr_valid,
  input  logic          event_wr_ready,
  output logic [63:0]   event_wr_addr,
  output logic [2:0]    event_wr_size,
  output logic [31:0]   event_wr_data,

  output logic [2:0]    st_ev_pending,
  output logic [2:0]    st_ev_in_flight
);

  localparam int SOURCES = 3;

  logic [SOURCES-1:0] pending_q;
  logic [SOURCES-1:0] in_flight_q;
  logic [SOURCES-1:0] complete;
  logic [SOURCES-1:0] candidate;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] send;
  logic [SOURCES-1:0] rr_mask_q;
  logic               writer_free;
  logic [63:2]        send_addr;
  logic [31:0]        send_data;

  logic               valid_q;
  logic [63:2]        addr_q;
  logic [31:0]        data_q;

  // source choice
  assign writer_free = ~valid_q | event_wr_ready;
  assign complete = wr_ev_complete & {SOURCES{lite_take}};

  always_comb begin
    candidate = pending_q & ~in_flight_q & ~cfg_ev_mask;
    if (!writer_free || !lite_reset_core_n) begin
      candidate = '0;
    end
    masked = candidate & rr_mask_q;
    pick = (masked != '0) ? masked : candidate;
    send = pick & (~pick + 1'b1);
  end

  always_comb begin
    send_addr = '0;
    send_data = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (send[s]) begin
        send_addr = send_addr | cfg_ev_addr[s*62 +: 62];
        send_data = send_data | cfg_ev_data[s*32 +: 32];
      end
    end
  end

  // source state
  always_ff @(posedge clk) begin
    if (!rst_n || !lite_reset_core_n) begin
      pending_q <= '0;
      in_flight_q <= '0;
    end else begin
      pending_q <= ev_raise | (pending_q & ~send);
      in_flight_q <= send | (in_flight_q & ~complete);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask_q <= '1;
    end else if (send != '0) begin
      rr_mask_q <= ~((send << 1) - 1'b1);
    end
  end

  assign st_ev_pending = pending_q;
  assign st_ev_in_flight = in_flight_q;

  // event writer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      addr_q <= '0;
      data_q <= '0;
    end else begin
      valid_q <= (send != '0) | (valid_q & ~event_wr_ready);
      if (send != '0) begin
        addr_q <= send_addr;
        data_q <= send_data;
      end
    end
  end

  assign event_wr_valid = valid_q;
  assign event_wr_addr = {addr_q, 2'b00};
  assign event_wr_size = 3'd2;
  assign event_wr_data = data_q;

endmodule
