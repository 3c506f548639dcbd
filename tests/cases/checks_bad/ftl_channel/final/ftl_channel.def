# bad case of the own checks, written by make_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ftl_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 100 ;
    - cell1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - cell2 BUFx2_ASAP7_75t_SL + PLACED ( 2660 2160 ) N ;
    - cell3 BUFx2_ASAP7_75t_SL + PLACED ( 3160 2160 ) N ;
    - cell4 BUFx2_ASAP7_75t_SL + PLACED ( 3660 2160 ) N ;
    - cell5 BUFx2_ASAP7_75t_SL + PLACED ( 4160 2160 ) N ;
    - cell6 BUFx2_ASAP7_75t_SL + PLACED ( 4660 2160 ) N ;
    - cell7 BUFx2_ASAP7_75t_SL + PLACED ( 5160 2160 ) N ;
    - cell8 BUFx2_ASAP7_75t_SL + PLACED ( 5660 2160 ) N ;
    - cell9 BUFx2_ASAP7_75t_SL + PLACED ( 6160 2160 ) N ;
    - cell10 BUFx2_ASAP7_75t_SL + PLACED ( 6660 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 7160 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 7660 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 8160 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 8660 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_4 DFFHQNx1_ASAP7_75t_SL + PLACED ( 9160 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_5 DFFHQNx1_ASAP7_75t_SL + PLACED ( 9660 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_6 DFFHQNx1_ASAP7_75t_SL + PLACED ( 10160 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_7 DFFHQNx1_ASAP7_75t_SL + PLACED ( 10660 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_8 DFFHQNx1_ASAP7_75t_SL + PLACED ( 11160 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_9 DFFHQNx1_ASAP7_75t_SL + PLACED ( 11660 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_10 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12160 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_11 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12660 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_12 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13160 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_13 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13660 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_14 DFFHQNx1_ASAP7_75t_SL + PLACED ( 14160 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_dq_15 DFFHQNx1_ASAP7_75t_SL + PLACED ( 14660 2160 ) N ;
    - u_flash_if.u_rx_capture.capture_valid DFFHQNx1_ASAP7_75t_SL + PLACED ( 15160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15660 2160 ) N ;
    - cell11 INVx1_ASAP7_75t_SL + PLACED ( 16160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16660 2160 ) N ;
    - cell12 INVx1_ASAP7_75t_SL + PLACED ( 17160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 17660 2160 ) N ;
    - cell13 INVx1_ASAP7_75t_SL + PLACED ( 18160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 18660 2160 ) N ;
    - cell14 INVx1_ASAP7_75t_SL + PLACED ( 19160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_4 DFFHQNx1_ASAP7_75t_SL + PLACED ( 19660 2160 ) N ;
    - cell15 INVx1_ASAP7_75t_SL + PLACED ( 20160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_5 DFFHQNx1_ASAP7_75t_SL + PLACED ( 20660 2160 ) N ;
    - cell16 INVx1_ASAP7_75t_SL + PLACED ( 21160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_6 DFFHQNx1_ASAP7_75t_SL + PLACED ( 21660 2160 ) N ;
    - cell17 INVx1_ASAP7_75t_SL + PLACED ( 22160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_7 DFFHQNx1_ASAP7_75t_SL + PLACED ( 22660 2160 ) N ;
    - cell18 INVx1_ASAP7_75t_SL + PLACED ( 23160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_8 DFFHQNx1_ASAP7_75t_SL + PLACED ( 23660 2160 ) N ;
    - cell19 INVx1_ASAP7_75t_SL + PLACED ( 24160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_9 DFFHQNx1_ASAP7_75t_SL + PLACED ( 24660 2160 ) N ;
    - cell20 INVx1_ASAP7_75t_SL + PLACED ( 25160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_10 DFFHQNx1_ASAP7_75t_SL + PLACED ( 25660 2160 ) N ;
    - cell21 INVx1_ASAP7_75t_SL + PLACED ( 26160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_11 DFFHQNx1_ASAP7_75t_SL + PLACED ( 26660 2160 ) N ;
    - cell22 INVx1_ASAP7_75t_SL + PLACED ( 27160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_12 DFFHQNx1_ASAP7_75t_SL + PLACED ( 27660 2160 ) N ;
    - cell23 INVx1_ASAP7_75t_SL + PLACED ( 28160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_13 DFFHQNx1_ASAP7_75t_SL + PLACED ( 28660 2160 ) N ;
    - cell24 INVx1_ASAP7_75t_SL + PLACED ( 29160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_14 DFFHQNx1_ASAP7_75t_SL + PLACED ( 29660 2160 ) N ;
    - cell25 INVx1_ASAP7_75t_SL + PLACED ( 30160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_dq_15 DFFHQNx1_ASAP7_75t_SL + PLACED ( 30660 2160 ) N ;
    - cell26 INVx1_ASAP7_75t_SL + PLACED ( 31160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_ctrl_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 31660 2160 ) N ;
    - cell27 INVx1_ASAP7_75t_SL + PLACED ( 32159 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_ctrl_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 32659 2160 ) N ;
    - cell28 INVx1_ASAP7_75t_SL + PLACED ( 33160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_ctrl_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 33660 2160 ) N ;
    - cell29 INVx1_ASAP7_75t_SL + PLACED ( 34160 2160 ) N ;
    - u_flash_if.u_tx_launch.tx_ctrl_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 34660 2160 ) N ;
    - cell30 INVx1_ASAP7_75t_SL + PLACED ( 35160 2160 ) N ;
    - cell31 BUFx2_ASAP7_75t_SL + PLACED ( 35660 2160 ) N ;
    - cell32 BUFx2_ASAP7_75t_SL + PLACED ( 36160 2160 ) N ;
    - cell33 BUFx2_ASAP7_75t_SL + PLACED ( 36660 2160 ) N ;
    - cell34 BUFx2_ASAP7_75t_SL + PLACED ( 37160 2160 ) N ;
    - cell35 BUFx2_ASAP7_75t_SL + PLACED ( 37660 2160 ) N ;
    - cell36 BUFx2_ASAP7_75t_SL + PLACED ( 38160 2160 ) N ;
    - cell37 BUFx2_ASAP7_75t_SL + PLACED ( 38660 2160 ) N ;
    - cell38 BUFx2_ASAP7_75t_SL + PLACED ( 39160 2160 ) N ;
    - cell39 BUFx2_ASAP7_75t_SL + PLACED ( 39660 2160 ) N ;
    - cell40 BUFx2_ASAP7_75t_SL + PLACED ( 40160 2160 ) N ;
    - cell41 BUFx2_ASAP7_75t_SL + PLACED ( 40660 2160 ) N ;
    - core_first DFFHQNx1_ASAP7_75t_SL + PLACED ( 41160 2160 ) N ;
    - cell42 INVx1_ASAP7_75t_SL + PLACED ( 41660 2160 ) N ;
    - cell43 INVx1_ASAP7_75t_SL + PLACED ( 42160 2160 ) N ;
    - cell44 INVx1_ASAP7_75t_SL + PLACED ( 42660 2160 ) N ;
    - cell45 INVx1_ASAP7_75t_SL + PLACED ( 43160 2160 ) N ;
    - cell46 INVx1_ASAP7_75t_SL + PLACED ( 43660 2160 ) N ;
    - cell47 INVx1_ASAP7_75t_SL + PLACED ( 44160 2160 ) N ;
    - cell48 INVx1_ASAP7_75t_SL + PLACED ( 44660 2160 ) N ;
    - cell49 INVx1_ASAP7_75t_SL + PLACED ( 45160 2160 ) N ;
    - cell50 INVx1_ASAP7_75t_SL + PLACED ( 45660 2160 ) N ;
    - cell51 INVx1_ASAP7_75t_SL + PLACED ( 46160 2160 ) N ;
    - cell52 BUFx2_ASAP7_75t_SL + PLACED ( 46660 2160 ) N ;
    - cell53 BUFx2_ASAP7_75t_SL + PLACED ( 47160 2160 ) N ;
    - cell54 BUFx2_ASAP7_75t_SL + PLACED ( 47660 2160 ) N ;
    - cell55 BUFx2_ASAP7_75t_SL + PLACED ( 48160 2160 ) N ;
    - cell56 BUFx2_ASAP7_75t_SL + PLACED ( 48660 2160 ) N ;
    - cell57 BUFx2_ASAP7_75t_SL + PLACED ( 49160 2160 ) N ;
    - cell58 BUFx2_ASAP7_75t_SL + PLACED ( 49660 2160 ) N ;
    - cell59 BUFx2_ASAP7_75t_SL + PLACED ( 50160 2160 ) N ;
    - cell60 BUFx2_ASAP7_75t_SL + PLACED ( 50660 2160 ) N ;
    - cell61 BUFx2_ASAP7_75t_SL + PLACED ( 51160 2160 ) N ;
    - core_second DFFHQNx1_ASAP7_75t_SL + PLACED ( 51660 2160 ) N ;
END COMPONENTS
END DESIGN
