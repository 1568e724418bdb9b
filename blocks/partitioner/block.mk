TOP = partitioner
RTL_LIST = rtl/files.f
# the layout is implemented once, against the fast grade's functional constraints, and signed off at
# both grades
SDC_FUNC = constraints/func_fast.sdc
SDC_GRADES = constraints/func.sdc constraints/func_fast.sdc
# the ports, derates and crossings that both grades' files read
SDC_INCLUDED = constraints/func_interface.sdc
SDC_SHIFT = constraints/shift.sdc
MACROS = fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64

# the block's own layout files: settings, then the floorplan's macros, M7 channels, pins and grid,
# the scan chain plan that placement stitches, and the routed database's repair settings
BLOCK_SETTINGS = $(BLOCK_DIR)/settings.tcl
BLOCK_FLOORPLAN = $(BLOCK_DIR)/macros.tcl $(BLOCK_DIR)/channels.tcl $(BLOCK_DIR)/pins.tcl $(BLOCK_DIR)/grid.tcl
BLOCK_PLACE = $(BLOCK_DIR)/stitch.tcl $(BLOCK_DIR)/spares.json

# targets and margins of the repair round on the routed database
BLOCK_ECO = $(BLOCK_DIR)/eco.tcl

# the control registers whose fan-in cones give the spare cells' mix (Layout, Spare cells): the copier's
# state, pointers and window, the tracker's admission and release, the queues' credits
SPARE_MIX_REGISTERS = ^u_copier\.(issue_q|phase|settle|busy|issued|sent|written|send_pending|done_q|window|span|region_q|entry_q|new_color_q|new_frame_q|mark_valid|stray_)|^u_tracker\.(entry_valid|copier_|fifo_margin_q|channel_room_q|busy|bubble|start_bubble|port1_first|hash_|region_)|^u_queues\.credit
