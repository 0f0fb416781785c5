`timescale 1ns/1ps

module activity_dump;

  string test_name;
  string dump_file;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("activity=%s", dump_file))
      dump_file = "activity.vcd";

    // window start
    if (test_name == "idle") begin
      wait (pnie_tb.stream_start >= 0);
      #(pnie_tb.adc_period_ns(pnie_tb.stream_start) - $realtime);
    end
    else
      wait (pnie_tb.first_sof_ns > 0.0);
    $dumpfile(dump_file);
    $dumpvars(1, pnie_tb.dut);

    // window end
    // The idle window closes at a time the bench keeps to itself, so the dump runs on to the scan
    // output checks and is cut to the printed window afterwards.
    if (test_name == "idle")
      wait (pnie_tb.test_mode === 1'b1);
    else
      wait (pnie_tb.frames_complete >= pnie_tb.expect_frames);
    $dumpoff;
    $dumpflush;
  end

endmodule

bind pnie_tb activity_dump u_activity_dump ();
