# Supply pins of the cells added since the power grid, on their nets
global_connect
