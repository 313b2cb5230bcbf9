# the list keeps its header alone
2,$d
