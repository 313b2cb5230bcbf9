# the safety outputs lose their budget
/^budget output \[get_ports {fault\[\*\]}\]/d
