# Faults in the logic of ECO 1, the overflow interrupt, each planted in the
# RTL by tests/faults/eco1_fault.py and each caught by the bench

# A STATUS write of bit 8 in the cycle of an overflowing swap leaves the event flag clear
[[fault]]
name = "eco1_event_clear_wins"
build = "python3 tests/faults/eco1_fault.py event_clear_wins"
fails = "bench"

# Every swap sets the event flag, whatever the overflow flags
[[fault]]
name = "eco1_event_every_swap"
build = "python3 tests/faults/eco1_fault.py event_every_swap"
fails = "bench"

# The event flag takes the overflow flags of the set that was frozen before the swap
[[fault]]
name = "eco1_event_old_frozen_set"
build = "python3 tests/faults/eco1_fault.py event_old_frozen_set"
fails = "bench"

# A STATUS write of bit 8 does not clear the event flag
[[fault]]
name = "eco1_event_clear_none"
build = "python3 tests/faults/eco1_fault.py event_clear_none"
fails = "bench"

# STATUS bit 0 clears the event flag instead of bit 8
[[fault]]
name = "eco1_event_clear_bit0"
build = "python3 tests/faults/eco1_fault.py event_clear_bit0"
fails = "bench"

# The event flag raises irq whatever CONTROL.IRQ_OVERFLOW is
[[fault]]
name = "eco1_irq_without_enable"
build = "python3 tests/faults/eco1_fault.py irq_without_enable"
fails = "bench"

# CONTROL.IRQ_OVERFLOW is written from bit 2
[[fault]]
name = "eco1_enable_other_bit"
build = "python3 tests/faults/eco1_fault.py enable_other_bit"
fails = "bench"

# A core reset keeps CONTROL.IRQ_OVERFLOW
[[fault]]
name = "eco1_enable_no_reset"
build = "python3 tests/faults/eco1_fault.py enable_no_reset"
fails = "bench"

# PARAMETERS.REVISION reads 0
[[fault]]
name = "eco1_revision_zero"
build = "python3 tests/faults/eco1_fault.py revision_zero"
fails = "bench"

# A core reset keeps the event flag
[[fault]]
name = "eco1_event_no_core_reset"
build = "python3 tests/faults/eco1_fault.py event_no_core_reset"
fails = "bench"

# An accumulation whose last bank write comes after RUN clears sets the event flag
[[fault]]
name = "eco1_event_after_stop"
build = "python3 tests/faults/eco1_fault.py event_after_stop"
fails = "bench"

# A STATUS write of bit 8 cut by an APB reset leaves the event flag set
[[fault]]
name = "eco1_event_clear_cut"
build = "python3 tests/faults/eco1_fault.py event_clear_cut"
fails = "bench"
