VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN obt_top16 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 495454 ) ( 400000 495454 ) ( 400000 299600 ) ( 684000 299600 ) ( 684000 0 ) ;
COMPONENTS 16 ;
    - u_top.g_tile\[0\].u_tile obt_tile + FIXED ( 0 0 ) N ;
    - u_top.g_tile\[1\].u_tile obt_tile + FIXED ( 0 103800 ) N ;
    - u_top.g_tile\[2\].u_tile obt_tile + FIXED ( 116000 0 ) N ;
    - u_top.g_tile\[3\].u_tile obt_tile + FIXED ( 116000 103800 ) N ;
    - u_top.g_tile\[4\].u_tile obt_tile + FIXED ( 232000 0 ) N ;
    - u_top.g_tile\[5\].u_tile obt_tile + FIXED ( 232000 103800 ) N ;
    - u_top.g_tile\[6\].u_tile obt_tile + FIXED ( 348000 0 ) N ;
    - u_top.g_tile\[7\].u_tile obt_tile + FIXED ( 348000 103800 ) N ;
    - u_top.g_tile\[8\].u_tile obt_tile + FIXED ( 464000 0 ) N ;
    - u_top.g_tile\[9\].u_tile obt_tile + FIXED ( 464000 103800 ) N ;
    - u_top.g_tile\[10\].u_tile obt_tile + FIXED ( 580000 0 ) N ;
    - u_top.g_tile\[11\].u_tile obt_tile + FIXED ( 580000 103800 ) N ;
    - u_top.g_tile\[12\].u_tile obt_tile + FIXED ( 0 299854 ) FS ;
    - u_top.g_tile\[13\].u_tile obt_tile + FIXED ( 0 403654 ) FS ;
    - u_top.g_tile\[14\].u_tile obt_tile + FIXED ( 116000 299854 ) FS ;
    - u_top.g_tile\[15\].u_tile obt_tile + FIXED ( 116000 403654 ) FS ;
END COMPONENTS
PINS 15 ;
    - node0_data[0] + NET node0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 399900 309600 ) N ;
    - node1_data[0] + NET node1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 410000 299500 ) N ;
    - node0_data[1] + NET node0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 399900 311600 ) N ;
    - node1_data[1] + NET node1_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 412000 299500 ) N ;
    - node0_data[2] + NET node0_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 399900 313600 ) N ;
    - node1_data[2] + NET node1_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 414000 299500 ) N ;
    - node0_data[3] + NET node0_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 399900 315600 ) N ;
    - node1_data[3] + NET node1_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 416000 299500 ) N ;
    - node0_valid + NET node0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 399900 319600 ) N ;
    - node1_valid + NET node1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 420000 299500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 399000 298600 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100 215600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100 225600 ) N ;
    - ray_valid + NET ray_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100 235600 ) N ;
    - ray_data[0] + NET ray_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100 339600 ) N ;
END PINS
END DESIGN
