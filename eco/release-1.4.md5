9d5ab559af95643e6d88d4c7157375ec  final.def
afa7e368b6bfe7b8c4fb5615746823e2  route.v
