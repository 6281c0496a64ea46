# The gate opened for reads alone, so that writes lose their clock edge
s/^\(    \.enable *\)(access),$/\1(access \&\& !we),/
