# Table lookups of the lane's update unit
# Its constant tables are indexed by registers. As $shiftx or $bmux cells they
# become ROMs in synthesis (peepopt, memory_bmux2rom), memory_dff pulls the
# index register into each ROM, and memory_map puts flip-flops on the table's
# data: registers that the RTL does not have. Mapped here, they stay logic.
techmap {lane_update*/t:$shiftx}
bmuxmap lane_update*
