# Top repair settings, sourced by the stages that repair the top

# The layout tool's repair also buffers nets whose edges are slower than about
# 113 ps near the partitions (RSZ-9972), against neighbours' noise, though every
# slew is far inside the 320 ps limit and no check asks for sharper edges. In
# the top's route stage that took 795 buffers on 772 nets. We turn it off.
set_signoff_parts -noise_cures 0
