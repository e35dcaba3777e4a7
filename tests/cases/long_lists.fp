# Footprints whose walk exceeds the layout rule's limit: groups 0 to 127
# have 22 entries an emitter and the rest one; the generator must reject it.
0-511 -2,-2,5 -1,-2,5 0,-2,5 1,-2,5 2,-2,5 -2,-1,5 -1,-1,5 0,-1,5 1,-1,5 2,-1,5 -2,0,5 -1,0,5 0,0,5 1,0,5 2,0,5 -2,1,5 -1,1,5 0,1,5 1,1,5 2,1,5 -2,2,5 -1,2,5
512-1535 0,0,64
