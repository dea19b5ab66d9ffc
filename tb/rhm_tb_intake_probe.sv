module rhm_tb_intake_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        subchannel,
  input logic        write,
  input logic        head_from_input,
  input logic        storage_write,
  input logic [4:0]  count,
  input logic        head_valid,
  input logic        h_valid,
  input logic [23:0] h_addr
);

  import rhm_tb_pkg::*;

  initial intake_probed = 1;

  // a record that is neither moved on, put in the head register nor stored is lost
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && !head_from_input && !storage_write))
      else fail($sformatf("intake FIFO overflow on subchannel %0d: a record arrived with %0d held",
                          subchannel, int'(count) + int'(head_valid)));
      if (int'(count) + int'(head_valid) > probe_intake_peak[subchannel])
        probe_intake_peak[subchannel] = int'(count) + int'(head_valid);
      if (h_valid)
        counted_records[subchannel].push_back(h_addr);
    end
  end

endmodule

module rhm_tb_buffer_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] bank,
  input logic [5:0] count_next,
  input logic [5:0] level
);

  import rhm_tb_pkg::*;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= 6'(rhm_pkg::BUFFER_DEPTH))
      else fail($sformatf("input buffer overflow in bank %0d: %0d records for the %0d places behind its head",
                          bank, count_next, rhm_pkg::BUFFER_DEPTH));
      if (int'(level) > probe_buffer_peak[bank])
        probe_buffer_peak[bank] = int'(level);
    end
  end

endmodule

bind rhm_intake rhm_tb_intake_probe u_probe (
  .clk(clk),
  .rst_n(rst_n),
  .subchannel(SUBCHANNEL),
  .write(write),
  .head_from_input(head_from_input),
  .storage_write(storage_write),
  .count(count_q),
  .head_valid(head_valid_q),
  .h_valid(h_valid_q),
  .h_addr(h_addr_q)
);

bind rhm_input_buffer rhm_tb_buffer_probe u_probe (
  .clk(clk),
  .rst_n(rst_n),
  .bank(BANK),
  .count_next(count_next),
  .level(level)
);
