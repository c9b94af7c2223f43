// Transactions, cycle count and error reporting shared by the bench modules
package icb_tb_pkg;

  import icb_pkg::*;
  import icb_ref_model::*;

  longint cycle;
  int errors;
  int error_limit = 20;

  function automatic void error(input string message);
    errors++;
    if (errors > error_limit) begin
      return;
    end
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == error_limit) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  class axi_write;
    bit [ID_W-1:0] id;
    bit [ADDR_W-1:0] address;
    bit [7:0] length;
    bit [2:0] size = 3'd4;
    bit [1:0] burst = 2'b01;
    bit [3:0] cache = 4'b0011;
    bit [DATA_W-1:0] data [$];
    bit [STRB_W-1:0] strobes [$];
    bit [LINE_ADDR_W-1:0] lines [$];
    bit [1:0] expected_resp;
    bit allow_error;
    longint ready_cycle;
    longint accepted_cycle = -1;
    longint last_beat_cycle = -1;
    longint response_cycle = -1;
    bit [1:0] resp;
    bit done;
    bit abandoned;
  endclass

  class axi_read;
    bit [ID_W-1:0] id;
    bit [ADDR_W-1:0] address;
    bit [7:0] length;
    bit [2:0] size = 3'd4;
    bit [1:0] burst = 2'b01;
    bit [3:0] cache = 4'b0011;
    read_beat_t beats [$];
    bit allow_error;
    bit skip_data;
    longint ready_cycle;
    longint accepted_cycle = -1;
    longint first_beat_cycle = -1;
    longint done_cycle = -1;
    int beats_seen;
    int error_beats;
    bit [DATA_W-1:0] seen [$];
    bit [1:0] seen_resp [$];
    bit done;
    bit abandoned;
  endclass

  // A write that the local memory must receive on the master port
  class inbound_write_expect;
    line_write_t write;
    bit optional;
  endclass

endpackage
