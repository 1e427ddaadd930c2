// bound into the bench, so that the bench's own files run unchanged
module trial_window (
  input logic [1:0] evt_event
);

  string path;

  // the FIR kernel runs from the rise of evt_event[0] to the rise of evt_event[1]
  initial begin
    if (!$value$plusargs("trial_vcd=%s", path))
      $fatal(1, "trial_window: no +trial_vcd=FILE");
    wait (evt_event[0] === 1'b1);
    $dumpfile(path);
    $dumpvars(1, tb.dut);
    $display("TRIAL window begin %0d ps", longint'($realtime * 1000.0));
    wait (evt_event[1] === 1'b1);
    $display("TRIAL window end %0d ps", longint'($realtime * 1000.0));
    $dumpflush;
  end

endmodule

bind tb trial_window trial_dump (.evt_event(evt_event));
