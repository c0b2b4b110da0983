# revision A ties each lane's spare_out low inside the lane, so the lane's view has no arc to it
# and the status bit that samples it holds a constant. Revision B's lane drives it from its
# out-of-window flag, so revision B's top leaves this case analysis out.
set_case_analysis 0 [get_pins {u_lane0/spare_out u_lane1/spare_out u_lane2/spare_out u_lane3/spare_out}]
