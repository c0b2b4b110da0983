# u_lane2 is clocked straight from the clk port, off the tree
set block [ord::get_db_block]
set pin [[$block findInst u_lane2] findITerm clk]
$pin disconnect
$pin connect [$block findNet clk]
