// Search stop logic of the ECO

module search_stop_logic (
  // Command write
  input  logic        write_valid,
  input  logic [6:0]  write_addr,
  input  logic        write_value_1,

  // Search control state
  input  logic        request,
  input  logic        search_waiting,
  input  logic        running,
  input  logic        frozen,
  input  logic        reset_age_3,
  input  logic [2:0]  quiet,
  input  logic        passes_start,
  input  logic        search_done,

  // Merge, interpolator, despreader and report state
  input  logic [11:0] records,
  input  logic [1:0]  merge_state,
  input  logic        despread_busy,
  input  logic        despread_done,
  input  logic        interpolator_busy,
  input  logic        detection_valid,
  input  logic        report_count_4,

  // Sequencer state
  input  logic        sequencer_running,
  input  logic [9:0]  pass_cycle,
  input  logic [10:0] pass_index,

  // Next states of release 1.1
  input  logic        search_done_next,
  input  logic        running_next,
  input  logic        search_waiting_next,
  input  logic        sequencer_running_next,
  input  logic        code_load_next,
  input  logic        pass_start_next,
  input  logic        pass_last_next,
  input  logic        done_type_bit,

  // New registers
  input  logic        stop,
  input  logic        stop_pending,
  input  logic        stop_held,
  input  logic        stop_ended,
  input  logic        pass_cut,
  output logic        stop_d,
  output logic        stop_pending_d,
  output logic        stop_held_d,
  output logic        stop_ended_d,
  output logic        pass_cut_d,

  // Next states with the stop
  output logic        search_done_d,
  output logic        running_d,
  output logic        search_waiting_d,
  output logic        sequencer_running_d,
  output logic        code_load_d,
  output logic        pass_last_d,
  output logic        stopped_type_bit
);

  logic accept;
  logic search_start;
  logic waiting_stop;
  logic stop_end;
  logic settled;
  logic finished_cut;
  logic finished;
  logic search_stopped;

  // Decode the stop
  assign stop_d = write_valid & (write_addr == 7'h08) & write_value_1;

  // Search control
  assign accept = request & !search_waiting & !running & !frozen;
  assign search_start = search_waiting & frozen & reset_age_3;
  assign stop_pending_d = !accept & (stop_pending | (stop & (running | search_start)));

  assign waiting_stop = search_waiting & !search_start & (stop | stop_held);
  assign stop_end = waiting_stop & !report_count_4;
  assign stop_held_d = waiting_stop & report_count_4;
  assign stop_ended_d = !accept & (stop_ended | stop_end);

  // End of a cut search
  assign settled = (merge_state == 2'd0) & !despread_busy & !despread_done & !interpolator_busy & !detection_valid
                 & (quiet == 3'd0);
  assign finished_cut = running & pass_cut & !sequencer_running & (records == {1'b0, pass_index}) & settled;
  assign finished = search_done_next | finished_cut;

  assign search_done_d = finished | stop_end;
  assign running_d = running_next & !(finished_cut & !accept & !search_start);
  assign search_waiting_d = search_waiting_next & !(stop_end & !finished);

  // Sequencer
  assign pass_cut_d = !passes_start & (pass_cut | (pass_start_next & stop_pending & !pass_last_next));
  assign sequencer_running_d = sequencer_running_next
                             & !(!passes_start & sequencer_running & (pass_cycle == 10'd1023) & pass_cut);
  assign code_load_d = code_load_next & !(!passes_start & sequencer_running & (pass_cycle == 10'd1022) & pass_cut);
  assign pass_last_d = pass_last_next | (pass_start_next & (pass_cut | stop_pending));

  // Done word type
  assign search_stopped = stop_ended | pass_cut;
  assign stopped_type_bit = done_type_bit & !(search_done & search_stopped);

endmodule
