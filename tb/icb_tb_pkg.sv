// Cycle count and error reporting shared by the bench modules
package icb_tb_pkg;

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

endpackage
