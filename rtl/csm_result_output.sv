// Result port: output register plus one skid entry for 128-bit records.
// result_ready goes straight into a flop, so we only learn one cycle later whether an offered
// record was taken. To avoid sending a record twice, result_valid is therefore high for one cycle
// and low for the next while the registered ready is checked; a record not taken is offered again.
module csm_result_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_block,

  // tracker
  input  logic         record_valid,
  input  logic [127:0] record_data,
  output logic         record_ready,

  // port
  output logic [127:0] result_data,
  output logic         result_valid,
  input  logic         result_ready,

  output logic         record_sent
);

  logic         ready_port;
  logic         offered;
  logic         head_full;
  logic         skid_full;
  logic [127:0] skid_data;

  logic         sent;
  logic         push;
  logic         head_full_next;
  logic         skid_full_next;

  // port register
  always_ff @(posedge clk) begin
    ready_port <= result_ready;
  end

  assign sent = offered && ready_port;
  assign push = record_valid && record_ready;

  always_comb begin
    head_full_next = head_full;
    skid_full_next = skid_full;
    if (sent) begin
      head_full_next = skid_full || push;
      skid_full_next = skid_full && push;
    end else if (push) begin
      head_full_next = 1'b1;
      skid_full_next = head_full;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offered      <= 1'b0;
      head_full    <= 1'b0;
      skid_full    <= 1'b0;
      result_valid <= 1'b0;
      record_ready <= 1'b0;
      record_sent  <= 1'b0;
    end else begin
      offered      <= result_valid;
      head_full    <= head_full_next;
      skid_full    <= skid_full_next;
      result_valid <= head_full_next && !result_valid && !port_block;
      record_ready <= !skid_full_next;
      record_sent  <= sent;
    end
  end

  // head update, never while the head is offered
  always_ff @(posedge clk) begin
    if (sent) begin
      if (skid_full) begin
        result_data <= skid_data;
      end else if (push) begin
        result_data <= record_data;
      end
    end else if (push && !head_full) begin
      result_data <= record_data;
    end

    if (push && head_full && !sent) begin
      skid_data <= record_data;
    end
  end

endmodule
