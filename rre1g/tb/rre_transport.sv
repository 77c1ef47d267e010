// Receive transport driver

module rre_transport
  import rre_model_pkg::*;
(
  input  logic         clk,
  input  logic         in_ready,
  output logic         in_valid,
  output logic [511:0] in_data,
  output logic [6:0]   in_ctx,
  output logic [23:0]  in_psn,
  output logic [6:0]   in_bytes,
  output logic         in_last
);

  timeunit 1ns;
  timeprecision 1ps;

  // Input delay after the clock edge, so that no input changes on a clock edge
  localparam real DRIVE_SKEW = 0.1;

  // Beats to offer, and their generator
  rre_beat_source source = new();

  // Offer settings
  int     gap_percent = 0;
  bit     paused = 0;
  bit     drop_offer = 0;

  // Drop every queued beat and the offer, as at a reset
  function automatic void flush();
    source.queue.delete();
    source.auto_on = 0;
    drop_offer = 1;
  endfunction

  function automatic bit idle();
    return source.queue.size() == 0 && !in_valid;
  endfunction

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_ctx = '0;
    in_psn = '0;
    in_bytes = '0;
    in_last = 1'b0;
  end

  // Offer beats in order and hold each until it transfers; drive a little after the edge
  always @(posedge clk) begin
    logic offer;
    logic load;
    beat_t head;
    offer = in_valid;
    load = 1'b0;
    if (in_valid && in_ready && source.queue.size() != 0) begin
      void'(source.queue.pop_front());
    end
    if (drop_offer) begin
      drop_offer = 0;
      offer = 1'b0;
    end else if (!(in_valid && !in_ready)) begin
      if (source.queue.size() == 0 && source.auto_on) begin
        source.auto_packet();
      end
      if (source.queue.size() != 0 && !paused && int'(source.next_random() % 100) >= gap_percent) begin
        head = source.queue[0];
        offer = 1'b1;
        load = 1'b1;
      end else begin
        offer = 1'b0;
      end
    end
    #(DRIVE_SKEW);
    in_valid = offer;
    if (load) begin
      in_ctx = head.ctx;
      in_psn = head.psn;
      in_bytes = head.bytes;
      in_last = head.last;
      in_data = head.data;
    end
  end

endmodule
