# the top's name map with every net and instance of u_row0 renamed, so that their wires are lost
s|^\(\*[0-9][0-9]* u_row0\)/|\1_gone/|
