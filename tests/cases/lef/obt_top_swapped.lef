VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO obt_top
  FOREIGN obt_top 0 0 ;
  CLASS BLOCK ;
  SIZE 446.04 BY 475.47 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.528 282.096 241.928 282.12 ;
    END
  END clk
  PIN node0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.528 282.768 241.928 282.792 ;
    END
  END node0_valid
  PIN node0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.528 283.104 241.928 283.128 ;
    END
  END node0_ready
  PIN node0_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.528 283.44 241.928 283.464 ;
    END
  END node0_tag[0]
  PIN node0_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.528 283.776 241.928 283.8 ;
    END
  END node0_tag[1]
  PIN node0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.528 285.744 241.928 285.768 ;
    END
  END node0_data[0]
  PIN node0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.528 286.08 241.928 286.104 ;
    END
  END node0_data[1]
  PIN node0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.528 286.368 241.928 286.392 ;
    END
  END node0_data[2]
  PIN node0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.528 286.704 241.928 286.728 ;
    END
  END node0_data[3]
  PIN node1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.168 281.11 243.192 281.51 ;
    END
  END node1_valid
  PIN node1_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.552 281.11 243.576 281.51 ;
    END
  END node1_ready
  PIN node1_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.888 281.11 243.912 281.51 ;
    END
  END node1_tag[0]
  PIN node1_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.224 281.11 244.248 281.51 ;
    END
  END node1_tag[1]
  PIN node1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.336 281.11 246.36 281.51 ;
    END
  END node1_data[0]
  PIN node1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.008 281.11 247.032 281.51 ;
    END
  END node1_data[1]
  PIN node1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.672 281.11 246.696 281.51 ;
    END
  END node1_data[2]
  PIN node1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.344 281.11 247.368 281.51 ;
    END
  END node1_data[3]
  PIN ray_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 194.16 0.4 194.184 ;
    END
  END ray_valid
  PIN ray_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 194.368 0.4 194.4 ;
    END
  END ray_ready
  PIN ray_config
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 194.544 0.4 194.568 ;
    END
  END ray_config
  PIN ray_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 194.752 0.4 194.784 ;
    END
  END ray_tag[0]
  PIN ray_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 195.984 0.4 196.008 ;
    END
  END ray_data[0]
  PIN ray_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 196.16 0.4 196.192 ;
    END
  END ray_data[1]
  PIN ray_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.368 0.4 196.392 ;
    END
  END ray_data[2]
  PIN res0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 254.592 0.4 254.616 ;
    END
  END res0_valid
  PIN res0_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 254.784 0.4 254.816 ;
    END
  END res0_ready
  PIN res0_dist[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 262.08 0.4 262.112 ;
    END
  END res0_dist[0]
  PIN res0_dist[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 262.272 0.4 262.296 ;
    END
  END res0_dist[1]
  PIN res1_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 267.904 0.4 267.936 ;
    END
  END res1_valid
  PIN res1_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 268.08 0.4 268.104 ;
    END
  END res1_ready
  PIN res1_hit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 269.52 0.4 269.544 ;
    END
  END res1_hit[0]
  PIN res1_hit[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 269.696 0.4 269.728 ;
    END
  END res1_hit[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 242.592 0.4 242.616 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 242.752 0.4 242.784 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 242.976 0.4 243 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 243.136 0.4 243.168 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 248.784 0.4 248.808 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 248.96 0.4 248.992 ;
    END
  END scan_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  229.2 0 230.8 475.47 ;
        RECT  429.2 0 430.8 280.61 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  209.2 0 210.8 475.47 ;
        RECT  409.2 0 410.8 280.61 ;
    END
  END VSS
  OBS
    LAYER OVERLAP ;
      POLYGON 0 0 446.04 0 446.04 281.61 242.028 281.61 242.028 475.47 0 475.47 ;
    LAYER M4 ;
      RECT  0.5 0.5 241.5 475 ;
      RECT  0.5 0.5 445.5 281 ;
  END
END obt_top
END LIBRARY
