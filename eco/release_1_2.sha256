656e7f930a3608e4cf80c79a07816f09f864c2ea64f0c2dfe00caced0b23f08b  6_final.def
