module rhm_intake #(
  parameter logic SUBCHANNEL = 1'b0
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          act_valid,
  input  logic [rhm_pkg::ACT_WIDTH-1:0]                 act_addr,
  input  logic                                          counting,
  input  logic                                          ready,
  input  logic                                          queue_hold,
  input  logic                                          buffer_hold,
  input  logic                                          buffer_crowded,
  input  logic [rhm_pkg::KEYS*rhm_pkg::ROW_WIDTH-1:0]   keys,
  output logic                                          act_hold,
  output logic [4:0]                                    level,
  output logic                                          h_valid,
  output rhm_pkg::activate_t                            h_record
);

  import rhm_pkg::*;

  // the head register is the last place of the intake buffer
  localparam int STORAGE = INTAKE_DEPTH - 1;

  logic                 a_valid_q;
  logic [ACT_WIDTH-1:0] a_addr_q;
  logic                 hold_q;
  logic                 blocked_q;
  logic                 drained_q;
  logic                 head_valid_q;
  logic [ACT_WIDTH-1:0] head_q;
  logic [ACT_WIDTH-1:0] storage [STORAGE];
  logic [4:0]           write_pointer_q;
  logic [4:0]           read_pointer_q;
  logic [4:0]           count_q;
  logic                 direct;
  logic                 drain;
  logic                 write;
  logic                 storage_empty;
  logic                 storage_write;
  logic                 head_from_input;
  logic                 head_from_storage;
  logic                 head_load;
  logic                 head_valid_next;
  logic                 head_clk;
  logic [ACT_WIDTH-1:0] source_addr;
  logic [ROW_WIDTH-1:0] key_array [KEYS];
  logic [ROW_WIDTH-1:0] key;
  logic [ROW_WIDTH-1:0] mapped_row;
  logic                 h_valid_q;
  logic [ACT_WIDTH-1:0] h_addr_q;
  logic [ROW_WIDTH-1:0] h_mapped_row_q;

  function automatic logic [4:0] advance(logic [4:0] pointer);
    return (pointer == 5'(STORAGE - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  // stage A port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_addr_q <= '0;
    end else begin
      a_valid_q <= act_valid & counting;
      if (act_valid) begin
        a_addr_q <= act_addr;
      end
    end
  end

  // intake buffer
  // A record goes straight to H only in a cycle after no record left the
  // buffer, so that H is never loaded in two consecutive cycles.
  assign storage_empty = count_q == 5'd0;
  assign direct = a_valid_q & ~hold_q & ~head_valid_q & ~drained_q;
  assign drain = head_valid_q & ~blocked_q & ~drained_q;
  assign write = a_valid_q & ~direct;

  assign head_from_input = write & storage_empty & (~head_valid_q | drain);
  assign head_from_storage = drain & ~storage_empty;
  assign head_load = head_from_input | head_from_storage;
  assign head_valid_next = head_load | (head_valid_q & ~drain);
  assign storage_write = write & ~head_from_input & (count_q != 5'(STORAGE));

  for (genvar e = 0; e < STORAGE; e++) begin : g_entry
    logic                 entry_clk;
    logic [ACT_WIDTH-1:0] word_q;

    rhm_clock_gate u_gate (
      .clk(clk),
      .enable(storage_write & (write_pointer_q == 5'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= a_addr_q;
    end

    assign storage[e] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      head_valid_q <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      if (storage_write) begin
        write_pointer_q <= advance(write_pointer_q);
      end
      if (head_from_storage) begin
        read_pointer_q <= advance(read_pointer_q);
      end
      count_q <= count_q + 5'(storage_write) - 5'(head_from_storage);
      head_valid_q <= head_valid_next;
      drained_q <= drain;
    end
  end

  rhm_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_from_storage ? storage[read_pointer_q] : a_addr_q;
  end

  // records held after this cycle's write, for the fill credit
  assign level = count_q + 5'(head_valid_q) + 5'(write);

  // hold and drain condition
  // The buffer drains on the registered queue condition, one cycle late, which
  // the queue's kept entries cover. It drains into the bank input buffers above
  // their hold level, up to the crowded level, because a bank waiting for free
  // hazard entries needs fills whose engine activates need room here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b1;
      blocked_q <= 1'b1;
    end else begin
      hold_q <= queue_hold | buffer_hold | head_valid_next | ~ready;
      blocked_q <= queue_hold | buffer_crowded;
    end
  end

  assign act_hold = hold_q;

  // stage H key select and xor
  for (genvar k = 0; k < KEYS; k++) begin : g_key
    assign key_array[k] = keys[k*ROW_WIDTH +: ROW_WIDTH];
  end

  assign source_addr = head_valid_q ? head_q : a_addr_q;
  assign key = key_array[source_addr[22:18]];
  assign mapped_row = source_addr[ROW_WIDTH-1:0] ^ key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid_q <= 1'b0;
      h_addr_q <= '0;
      h_mapped_row_q <= '0;
    end else begin
      h_valid_q <= direct | drain;
      if (direct | drain) begin
        h_addr_q <= source_addr;
        h_mapped_row_q <= mapped_row;
      end
    end
  end

  // activate record
  assign h_valid = h_valid_q;
  assign h_record.subchannel = SUBCHANNEL;
  assign h_record.addr = h_addr_q;
  assign h_record.mapped_row = h_mapped_row_q;

endmodule
