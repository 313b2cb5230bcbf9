# the list without the define that makes the RTL declare the derivative
/^+define+MEMORY_256X64$/d
