# fails: macros
# a queue macro moved onto its neighbour
set neighbour [[$block findInst u_queues.u_queue0.u_ram] getBBox]
set queue [$block findInst u_queues.u_queue1.u_ram]
$queue setPlacementStatus PLACED
$queue setLocation [expr {[$neighbour xMin] + 2000}] [$neighbour yMin]
$queue setPlacementStatus LOCKED
