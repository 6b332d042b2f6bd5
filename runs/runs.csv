run,level,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
part-01,acq_part,flow stub,detailed placement,-0.228,-0.502,-0.291,not routed,not routed,124230,flow bring-up on a stub of the ports and SRAMs; die 1300 x 1081
top-01,acq_top,RTL of the day with a stand-in for the unfinished search unit; partition views of part-02,detailed placement,-1.445,-6.604,-0.580,not routed,not routed,475698,first top floorplan; stage fences of 60 um overflowed (GPL-0301) and were widened to 150 um
part-02,acq_part,RTL,detailed placement,0.142,0.000,-0.329,not routed,not routed,223378,die 1300 x 1081; 47.0% utilization at the start against 52%
part-03,acq_part,RTL,detailed placement,-0.305,-0.761,-0.456,not routed,not routed,222442,die 1235 x 1026 for 52%; pin channels under 40% partial blockages
part-04,acq_part,RTL,detailed placement,0.489,0.000,-0.397,not routed,not routed,222395,pin channels fenced for the read registers and tie cells
part-05,acq_part,RTL,detailed placement,0.489,0.000,-0.397,not routed,not routed,222395,clean rebuild from an empty build folder; figures equal to part-04
top-02,acq_top,RTL,detailed placement,-0.696,-1.392,-0.631,not routed,not routed,434313,partition view with a setup check on rst_core_n; 4 unconstrained endpoints at the partitions' reset pins
top-03,acq_top,RTL,detailed placement,0.079,0.000,-0.598,not routed,not routed,439970,partition view without the reset check; both modes clean; newer search RTL than top-02
top-04,acq_top,RTL,detailed placement,0.065,0.000,-0.621,not routed,not routed,441008,scan pins moved beside pt_out; search RTL of the day; floorplan check 37 of 37; worst path rpt_ready to u_front.u_report.rpt_data (0.06 ns)
