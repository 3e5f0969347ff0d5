# Release 2.1: the walk-queue fix as an edit of the routed 2.0 netlist. Each row moves one pin of a
# cell from its net in 2.0 to a net of 2.1, and new nets are named metal_*. Spare pins that no row
# names stay on their tie nets. Written by hand; make compact-metal-netlist and make
# compact-metal-eco both apply it and stop if a pin is not on the net given in the third column.
#
# cell	pin	net in 2.0	net in 2.1	function
# drop term, beside prb_start and the job counter (spare_g055)
spare_g055_nor0	A	spare_g055_hi	_05221_	~prb_start
spare_g055_nor0	B	spare_g055_hi	\u_context._00434_	~job_count[2]
spare_g055_nor0	Y	-	metal_walk_drop	walk_drop = prb_start & job_count[2]
# frame_error loads damage | walk_drop (spare_g055)
spare_g055_nor1	A	spare_g055_hi	\u_framer._0421_	damage & ~rst, the 2.0 D of frame_error and prb_damaged
spare_g055_nor1	B	spare_g055_hi	metal_walk_drop	walk_drop
spare_g055_nor1	Y	-	metal_error_drop_n	~(damage | walk_drop)
spare_g055_aoi0	A1	spare_g055_hi	metal_error_drop_n	A2 stays high
spare_g055_aoi0	B1	spare_g055_hi	net5259	rst, B2 stays high
spare_g055_aoi0	Y	-	metal_frame_error_next	(damage | walk_drop) & ~rst
\u_framer.frame_error$_SDFF_PP0_	D	\u_framer._0421_	metal_frame_error_next	frame_error
# the PRB opens only on a start that is kept, beside in_prb (spare_g043)
spare_g043_nor0	A	spare_g043_hi	\u_framer._0027_	~in_prb
spare_g043_nor0	B	spare_g043_hi	metal_walk_drop	walk_drop
spare_g043_nor0	Y	-	metal_open_prb	open_prb = in_prb & ~walk_drop
spare_g043_inv0	A	spare_g043_hi	metal_open_prb	open_prb
spare_g043_inv0	Y	-	metal_open_prb_n	~open_prb
\u_framer._0744_	A	\u_framer._0027_	metal_open_prb_n	damage and the hold term of in_prb
remap8944	C	\u_framer._0027_	metal_open_prb_n	accept
# overflow_seen sets on error_overflow | walk_drop (spare_g069)
spare_g069_inv1	A	spare_g069_hi	_05256_	~error_overflow
spare_g069_inv1	Y	-	metal_overflow	error_overflow
spare_g069_nor1	A	spare_g069_hi	metal_overflow	error_overflow
spare_g069_nor1	B	spare_g069_hi	metal_walk_drop	walk_drop
spare_g069_nor1	Y	-	metal_overflow_drop_n	~(error_overflow | walk_drop)
\u_control._1442_	A1	_05256_	metal_overflow_drop_n	set term of overflow_seen
\u_control._1442_	B1	_05256_	metal_overflow_drop_n	set term of overflow_seen
