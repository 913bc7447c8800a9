# Supply pins of the cells that placement and repair added join the grid's nets
global_connect
