# Release 1.3: the bank-selection fix as an edit of the routed 1.2 netlist. Each row moves one pin
# of a cell from the net it is on in 1.2 to another net, and new nets are named metal_*. Spare
# pins not listed stay on their tie nets. Written by hand; make metal-netlist and make metal-eco
# both apply it and stop if a pin is not on the net given in the third column.
#
# cell	pin	net in 1.2	net in 1.3	function
spare_g067_flop0	CLK	spare_g067_lo	clknet_leaf_375_clk	swap_before, on the leaf of u_control.active_bank
spare_g067_flop0	D	spare_g067_lo	metal_swap_next	swap_before loads swap & ~rst
spare_g067_flop0	QN	-	metal_swap_before_n	~swap_before
spare_g067_flop0	SE	spare_g067_lo	net1323	scan enable of the leaf's chain
spare_g067_flop0	SI	spare_g067_lo	\u_control._0223_	chain: after u_control.valid_in_force
\u_control.active_bank$_SDFFE_PP0P_	SI	\u_control._0223_	metal_swap_before_n	chain: before u_control.active_bank
spare_g067_nor0	A	spare_g067_hi	\u_control._0245_	~swap | rst, the 1.2 gate that resets active_bank
spare_g067_nor0	B	spare_g067_hi	spare_g067_lo	B held low, so the gate inverts A
spare_g067_nor0	Y	-	metal_swap_next	swap & ~rst
spare_g067_inv0	A	spare_g067_hi	_05220_	~prb_start
spare_g067_inv0	Y	-	metal_prb_start	prb_start
spare_g067_nand0	A	spare_g067_lo	metal_prb_start	prb_start
spare_g067_nand0	B	spare_g067_lo	metal_swap_before_n	~swap_before
spare_g067_nand0	Y	-	metal_start_blocked_n	~(prb_start & ~swap_before)
_10107_	C	_05220_	metal_start_blocked_n	swap term of the 1.2 swap logic, now ~swap
spare_g067_xor0	A	spare_g067_hi	net8442	force_bank
spare_g067_xor0	B	spare_g067_hi	net2244	~active_bank
spare_g067_xor0	Y	-	metal_bank_equal	force_bank == active_bank
spare_g067_nor1	A	spare_g067_hi	metal_bank_equal	force_bank == active_bank
spare_g067_nor1	B	spare_g067_hi	metal_swap_before_n	~swap_before
spare_g067_nor1	Y	-	metal_stale_bank	bank_differs & swap_before
spare_g067_nand1	A	spare_g067_lo	metal_prb_start	prb_start
spare_g067_nand1	B	spare_g067_lo	metal_stale_bank	bank_differs & swap_before
spare_g067_nand1	Y	-	metal_stale_start_n	~stale_start
spare_g067_inv1	A	spare_g067_hi	_05257_	~force_bank_valid
spare_g067_inv1	Y	-	metal_bank_valid	force_bank_valid
spare_g067_aoi0	A1	spare_g067_hi	metal_bank_valid	force_bank_valid
spare_g067_aoi0	A2	spare_g067_hi	metal_stale_start_n	~stale_start
spare_g067_aoi0	B1	spare_g067_hi	spare_g067_lo	B term held off
spare_g067_aoi0	Y	-	metal_start_bank_valid_n	~start_bank_valid
\u_context._09745_	A2	_05257_	metal_start_bank_valid_n	load of job_bank_valid
\u_context._09746_	A2	_05257_	metal_start_bank_valid_n	load of job_bank_valid
\u_context._11414_	A1	_05257_	metal_start_bank_valid_n	load of job_bank_valid
\u_context._11415_	B2	_05257_	metal_start_bank_valid_n	load of job_bank_valid
spare_g067_oai0	A1	spare_g067_hi	_05254_	~frame_error
spare_g067_oai0	A2	spare_g067_hi	spare_g067_lo	A term reduced to A1
spare_g067_oai0	B1	spare_g067_hi	metal_stale_start_n	~stale_start
spare_g067_oai0	B2	spare_g067_hi	spare_g067_lo	B term reduced to B1
spare_g067_oai0	Y	-	metal_frame_error	frame_error | stale_start
spare_g073_inv0	A	spare_g073_hi	metal_frame_error	frame_error | stale_start
spare_g073_inv0	Y	-	metal_frame_error_n	~(frame_error | stale_start)
\u_control._1469_	A1	_05254_	metal_frame_error_n	frame_error_seen set term
\u_control._1469_	B1	_05254_	metal_frame_error_n	frame_error_seen set term
