// Result port: a valid/ready stream with the output register and one skid entry for 128-bit records.
// The output register loads whenever it is empty or its record is taken, from the skid entry when that
// holds a record and from the tracker otherwise, so records can leave back to back. A record that
// arrives while the port stalls waits in the skid entry, and the tracker sees a registered ready.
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

  logic         head_full;
  logic         skid_full;
  logic [127:0] skid_data;

  logic         push;
  logic         take;
  logic         load;
  logic         next_full;

  assign push      = record_valid && record_ready;
  assign next_full = skid_full || push;

  // result_ready is the one port input that reaches logic before a flop: one gate, then the load muxes
  assign take = result_valid && result_ready;
  assign load = !head_full || take;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_full    <= 1'b0;
      skid_full    <= 1'b0;
      result_valid <= 1'b0;
      record_ready <= 1'b0;
      record_sent  <= 1'b0;
    end else begin
      record_sent <= take;
      if (load) begin
        head_full    <= next_full;
        skid_full    <= 1'b0;
        result_valid <= next_full && !port_block;
        record_ready <= 1'b1;
      end else begin
        skid_full    <= next_full;
        result_valid <= !port_block;
        record_ready <= !next_full;
      end
    end
  end

  // A push always finds the skid entry empty, so it may be written on every push
  always_ff @(posedge clk) begin
    if (load) begin
      result_data <= skid_full ? skid_data : record_data;
    end
    if (push) begin
      skid_data <= record_data;
    end
  end

endmodule
