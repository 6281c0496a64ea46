# The pointer SRAM one site (54 nm) east
/^ *- u_queue\.u_pointer\.u_ram fakeregfile_64x64 / s/( 85806 86976 )/( 85860 86976 )/
