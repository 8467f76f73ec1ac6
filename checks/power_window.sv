`timescale 1ns/1ps
module power_window;

  slc_tb bench ();

  real start_ns;
  real length_ns;
  string activity_file;
  string window_file;
  int record;

  initial begin
    if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_ns=%f", length_ns)
        || !$value$plusargs("activity=%s", activity_file) || !$value$plusargs("window_file=%s", window_file)) begin
      $display("POWER WINDOW FAIL: +window_start_ns, +window_ns, +activity and +window_file are needed");
      $finish;
    end

    // power_activity.cpp counts the window and writes the activity file once the run has ended
    #(start_ns + length_ns);
    record = $fopen(window_file, "w");
    $fdisplay(record, "run %s", bench.test_name);
    $fdisplay(record, "start_ns %0.3f", start_ns);
    $fdisplay(record, "end_ns %0.3f", start_ns + length_ns);
    $fdisplay(record, "errors %0d", bench.errors);
    $fclose(record);
    $display("POWER WINDOW %0.3f to %0.3f ns", start_ns, start_ns + length_ns);
    $finish;
  end

endmodule
