# Bump feed points of the top's supply grid, written by scripts/bump_sources.tcl
# from the routed top. Regenerate it when the floorplan or the grid changes.
[power]
sources.VDD = [
    ["M9", 7.252, 6.100],
    ["M9", 7.252, 9.300],
    ["M9", 7.252, 12.500],
    ["M9", 7.252, 15.700],
    ["M9", 7.252, 18.900],
    ["M9", 7.252, 56.100],
    ["M9", 7.252, 59.300],
    ["M9", 7.252, 62.500],
    ["M9", 7.252, 65.700],
    ["M9", 7.252, 68.900],
    ["M9", 7.252, 106.100],
    ["M9", 7.252, 109.300],
    ["M9", 7.252, 112.500],
    ["M9", 7.252, 115.700],
    ["M9", 7.252, 118.900],
    ["M9", 7.252, 156.100],
    ["M9", 7.252, 159.300],
    ["M9", 7.252, 162.500],
    ["M9", 7.252, 165.700],
    ["M9", 7.252, 168.900],
    ["M9", 7.252, 206.100],
    ["M9", 7.252, 209.300],
    ["M9", 7.252, 212.500],
    ["M9", 7.252, 215.700],
    ["M9", 7.252, 218.900],
    ["M9", 7.252, 256.100],
    ["M9", 7.252, 259.300],
    ["M9", 7.252, 262.500],
    ["M9", 7.252, 265.700],
    ["M9", 7.252, 268.900],
    ["M9", 57.252, 6.100],
    ["M9", 57.252, 9.300],
    ["M9", 57.252, 12.500],
    ["M9", 57.252, 15.700],
    ["M9", 57.252, 18.900],
    ["M9", 57.252, 56.100],
    ["M9", 57.252, 59.300],
    ["M9", 57.252, 62.500],
    ["M9", 57.252, 65.700],
    ["M9", 57.252, 68.900],
    ["M9", 57.252, 106.100],
    ["M9", 57.252, 109.300],
    ["M9", 57.252, 112.500],
    ["M9", 57.252, 115.700],
    ["M9", 57.252, 118.900],
    ["M9", 57.252, 156.100],
    ["M9", 57.252, 159.300],
    ["M9", 57.252, 162.500],
    ["M9", 57.252, 165.700],
    ["M9", 57.252, 168.900],
    ["M9", 57.252, 206.100],
    ["M9", 57.252, 209.300],
    ["M9", 57.252, 212.500],
    ["M9", 57.252, 215.700],
    ["M9", 57.252, 218.900],
    ["M9", 57.252, 256.100],
    ["M9", 57.252, 259.300],
    ["M9", 57.252, 262.500],
    ["M9", 57.252, 265.700],
    ["M9", 57.252, 268.900],
    ["M9", 107.252, 6.100],
    ["M9", 107.252, 9.300],
    ["M9", 107.252, 12.500],
    ["M9", 107.252, 15.700],
    ["M9", 107.252, 18.900],
    ["M9", 107.252, 56.100],
    ["M9", 107.252, 59.300],
    ["M9", 107.252, 62.500],
    ["M9", 107.252, 65.700],
    ["M9", 107.252, 68.900],
    ["M9", 107.252, 106.100],
    ["M9", 107.252, 109.300],
    ["M9", 107.252, 112.500],
    ["M9", 107.252, 115.700],
    ["M9", 107.252, 118.900],
    ["M9", 107.252, 156.100],
    ["M9", 107.252, 159.300],
    ["M9", 107.252, 162.500],
    ["M9", 107.252, 165.700],
    ["M9", 107.252, 168.900],
    ["M9", 107.252, 206.100],
    ["M9", 107.252, 209.300],
    ["M9", 107.252, 212.500],
    ["M9", 107.252, 215.700],
    ["M9", 107.252, 218.900],
    ["M9", 107.252, 256.100],
    ["M9", 107.252, 259.300],
    ["M9", 107.252, 262.500],
    ["M9", 107.252, 265.700],
    ["M9", 107.252, 268.900],
    ["M9", 157.252, 6.100],
    ["M9", 157.252, 9.300],
    ["M9", 157.252, 12.500],
    ["M9", 157.252, 15.700],
    ["M9", 157.252, 18.900],
    ["M9", 157.252, 56.100],
    ["M9", 157.252, 59.300],
    ["M9", 157.252, 62.500],
    ["M9", 157.252, 65.700],
    ["M9", 157.252, 68.900],
    ["M9", 157.252, 106.100],
    ["M9", 157.252, 109.300],
    ["M9", 157.252, 112.500],
    ["M9", 157.252, 115.700],
    ["M9", 157.252, 118.900],
    ["M9", 157.252, 156.100],
    ["M9", 157.252, 159.300],
    ["M9", 157.252, 162.500],
    ["M9", 157.252, 165.700],
    ["M9", 157.252, 168.900],
    ["M9", 157.252, 206.100],
    ["M9", 157.252, 209.300],
    ["M9", 157.252, 212.500],
    ["M9", 157.252, 215.700],
    ["M9", 157.252, 218.900],
    ["M9", 157.252, 256.100],
    ["M9", 157.252, 259.300],
    ["M9", 157.252, 262.500],
    ["M9", 157.252, 265.700],
    ["M9", 157.252, 268.900],
    ["M9", 207.252, 6.100],
    ["M9", 207.252, 9.300],
    ["M9", 207.252, 12.500],
    ["M9", 207.252, 15.700],
    ["M9", 207.252, 18.900],
    ["M9", 207.252, 56.100],
    ["M9", 207.252, 59.300],
    ["M9", 207.252, 62.500],
    ["M9", 207.252, 65.700],
    ["M9", 207.252, 68.900],
    ["M9", 207.252, 106.100],
    ["M9", 207.252, 109.300],
    ["M9", 207.252, 112.500],
    ["M9", 207.252, 115.700],
    ["M9", 207.252, 118.900],
    ["M9", 207.252, 156.100],
    ["M9", 207.252, 159.300],
    ["M9", 207.252, 162.500],
    ["M9", 207.252, 165.700],
    ["M9", 207.252, 168.900],
    ["M9", 207.252, 206.100],
    ["M9", 207.252, 209.300],
    ["M9", 207.252, 212.500],
    ["M9", 207.252, 215.700],
    ["M9", 207.252, 218.900],
    ["M9", 207.252, 256.100],
    ["M9", 207.252, 259.300],
    ["M9", 207.252, 262.500],
    ["M9", 207.252, 265.700],
    ["M9", 207.252, 268.900],
    ["M9", 257.252, 6.100],
    ["M9", 257.252, 9.300],
    ["M9", 257.252, 12.500],
    ["M9", 257.252, 15.700],
    ["M9", 257.252, 18.900],
    ["M9", 257.252, 56.100],
    ["M9", 257.252, 59.300],
    ["M9", 257.252, 62.500],
    ["M9", 257.252, 65.700],
    ["M9", 257.252, 68.900],
    ["M9", 257.252, 106.100],
    ["M9", 257.252, 109.300],
    ["M9", 257.252, 112.500],
    ["M9", 257.252, 115.700],
    ["M9", 257.252, 118.900],
    ["M9", 257.252, 156.100],
    ["M9", 257.252, 159.300],
    ["M9", 257.252, 162.500],
    ["M9", 257.252, 165.700],
    ["M9", 257.252, 168.900],
    ["M9", 257.252, 206.100],
    ["M9", 257.252, 209.300],
    ["M9", 257.252, 212.500],
    ["M9", 257.252, 215.700],
    ["M9", 257.252, 218.900],
    ["M9", 257.252, 256.100],
    ["M9", 257.252, 259.300],
    ["M9", 257.252, 262.500],
    ["M9", 257.252, 265.700],
    ["M9", 257.252, 268.900],
    ["M9", 307.252, 6.100],
    ["M9", 307.252, 9.300],
    ["M9", 307.252, 12.500],
    ["M9", 307.252, 15.700],
    ["M9", 307.252, 18.900],
    ["M9", 307.252, 56.100],
    ["M9", 307.252, 59.300],
    ["M9", 307.252, 62.500],
    ["M9", 307.252, 65.700],
    ["M9", 307.252, 68.900],
    ["M9", 307.252, 106.100],
    ["M9", 307.252, 109.300],
    ["M9", 307.252, 112.500],
    ["M9", 307.252, 115.700],
    ["M9", 307.252, 118.900],
    ["M9", 307.252, 156.100],
    ["M9", 307.252, 159.300],
    ["M9", 307.252, 162.500],
    ["M9", 307.252, 165.700],
    ["M9", 307.252, 168.900],
    ["M9", 307.252, 206.100],
    ["M9", 307.252, 209.300],
    ["M9", 307.252, 212.500],
    ["M9", 307.252, 215.700],
    ["M9", 307.252, 218.900],
    ["M9", 307.252, 256.100],
    ["M9", 307.252, 259.300],
    ["M9", 307.252, 262.500],
    ["M9", 307.252, 265.700],
    ["M9", 307.252, 268.900],
    ["M9", 357.252, 6.100],
    ["M9", 357.252, 9.300],
    ["M9", 357.252, 12.500],
    ["M9", 357.252, 15.700],
    ["M9", 357.252, 18.900],
    ["M9", 357.252, 56.100],
    ["M9", 357.252, 59.300],
    ["M9", 357.252, 62.500],
    ["M9", 357.252, 65.700],
    ["M9", 357.252, 68.900],
    ["M9", 357.252, 106.100],
    ["M9", 357.252, 109.300],
    ["M9", 357.252, 112.500],
    ["M9", 357.252, 115.700],
    ["M9", 357.252, 118.900],
    ["M9", 357.252, 156.100],
    ["M9", 357.252, 159.300],
    ["M9", 357.252, 162.500],
    ["M9", 357.252, 165.700],
    ["M9", 357.252, 168.900],
    ["M9", 357.252, 206.100],
    ["M9", 357.252, 209.300],
    ["M9", 357.252, 212.500],
    ["M9", 357.252, 215.700],
    ["M9", 357.252, 218.900],
    ["M9", 357.252, 256.100],
    ["M9", 357.252, 259.300],
    ["M9", 357.252, 262.500],
    ["M9", 357.252, 265.700],
    ["M9", 357.252, 268.900],
    ["M9", 407.252, 6.100],
    ["M9", 407.252, 9.300],
    ["M9", 407.252, 12.500],
    ["M9", 407.252, 15.700],
    ["M9", 407.252, 18.900],
    ["M9", 407.252, 56.100],
    ["M9", 407.252, 59.300],
    ["M9", 407.252, 62.500],
    ["M9", 407.252, 65.700],
    ["M9", 407.252, 68.900],
    ["M9", 407.252, 106.100],
    ["M9", 407.252, 109.300],
    ["M9", 407.252, 112.500],
    ["M9", 407.252, 115.700],
    ["M9", 407.252, 118.900],
    ["M9", 407.252, 156.100],
    ["M9", 407.252, 159.300],
    ["M9", 407.252, 162.500],
    ["M9", 407.252, 165.700],
    ["M9", 407.252, 168.900],
    ["M9", 407.252, 206.100],
    ["M9", 407.252, 209.300],
    ["M9", 407.252, 212.500],
    ["M9", 407.252, 215.700],
    ["M9", 407.252, 218.900],
    ["M9", 407.252, 256.100],
    ["M9", 407.252, 259.300],
    ["M9", 407.252, 262.500],
    ["M9", 407.252, 265.700],
    ["M9", 407.252, 268.900],
    ["M9", 457.252, 6.100],
    ["M9", 457.252, 9.300],
    ["M9", 457.252, 12.500],
    ["M9", 457.252, 15.700],
    ["M9", 457.252, 18.900],
    ["M9", 457.252, 56.100],
    ["M9", 457.252, 59.300],
    ["M9", 457.252, 62.500],
    ["M9", 457.252, 65.700],
    ["M9", 457.252, 68.900],
    ["M9", 457.252, 106.100],
    ["M9", 457.252, 109.300],
    ["M9", 457.252, 112.500],
    ["M9", 457.252, 115.700],
    ["M9", 457.252, 118.900],
    ["M9", 457.252, 156.100],
    ["M9", 457.252, 159.300],
    ["M9", 457.252, 162.500],
    ["M9", 457.252, 165.700],
    ["M9", 457.252, 168.900],
    ["M9", 457.252, 206.100],
    ["M9", 457.252, 209.300],
    ["M9", 457.252, 212.500],
    ["M9", 457.252, 215.700],
    ["M9", 457.252, 218.900],
    ["M9", 457.252, 256.100],
    ["M9", 457.252, 259.300],
    ["M9", 457.252, 262.500],
    ["M9", 457.252, 265.700],
    ["M9", 457.252, 268.900],
    ["M9", 507.252, 6.100],
    ["M9", 507.252, 9.300],
    ["M9", 507.252, 12.500],
    ["M9", 507.252, 15.700],
    ["M9", 507.252, 18.900],
    ["M9", 507.252, 56.100],
    ["M9", 507.252, 59.300],
    ["M9", 507.252, 62.500],
    ["M9", 507.252, 65.700],
    ["M9", 507.252, 68.900],
    ["M9", 507.252, 106.100],
    ["M9", 507.252, 109.300],
    ["M9", 507.252, 112.500],
    ["M9", 507.252, 115.700],
    ["M9", 507.252, 118.900],
    ["M9", 507.252, 156.100],
    ["M9", 507.252, 159.300],
    ["M9", 507.252, 162.500],
    ["M9", 507.252, 165.700],
    ["M9", 507.252, 168.900],
    ["M9", 507.252, 206.100],
    ["M9", 507.252, 209.300],
    ["M9", 507.252, 212.500],
    ["M9", 507.252, 215.700],
    ["M9", 507.252, 218.900],
    ["M9", 507.252, 256.100],
    ["M9", 507.252, 259.300],
    ["M9", 507.252, 262.500],
    ["M9", 507.252, 265.700],
    ["M9", 507.252, 268.900],
    ["M9", 557.252, 6.100],
    ["M9", 557.252, 9.300],
    ["M9", 557.252, 12.500],
    ["M9", 557.252, 15.700],
    ["M9", 557.252, 18.900],
    ["M9", 557.252, 56.100],
    ["M9", 557.252, 59.300],
    ["M9", 557.252, 62.500],
    ["M9", 557.252, 65.700],
    ["M9", 557.252, 68.900],
    ["M9", 557.252, 106.100],
    ["M9", 557.252, 109.300],
    ["M9", 557.252, 112.500],
    ["M9", 557.252, 115.700],
    ["M9", 557.252, 118.900],
    ["M9", 557.252, 156.100],
    ["M9", 557.252, 159.300],
    ["M9", 557.252, 162.500],
    ["M9", 557.252, 165.700],
    ["M9", 557.252, 168.900],
    ["M9", 557.252, 206.100],
    ["M9", 557.252, 209.300],
    ["M9", 557.252, 212.500],
    ["M9", 557.252, 215.700],
    ["M9", 557.252, 218.900],
    ["M9", 557.252, 256.100],
    ["M9", 557.252, 259.300],
    ["M9", 557.252, 262.500],
    ["M9", 557.252, 265.700],
    ["M9", 557.252, 268.900],
    ["M9", 607.252, 6.100],
    ["M9", 607.252, 9.300],
    ["M9", 607.252, 12.500],
    ["M9", 607.252, 15.700],
    ["M9", 607.252, 18.900],
    ["M9", 607.252, 56.100],
    ["M9", 607.252, 59.300],
    ["M9", 607.252, 62.500],
    ["M9", 607.252, 65.700],
    ["M9", 607.252, 68.900],
    ["M9", 607.252, 106.100],
    ["M9", 607.252, 109.300],
    ["M9", 607.252, 112.500],
    ["M9", 607.252, 115.700],
    ["M9", 607.252, 118.900],
    ["M9", 607.252, 156.100],
    ["M9", 607.252, 159.300],
    ["M9", 607.252, 162.500],
    ["M9", 607.252, 165.700],
    ["M9", 607.252, 168.900],
    ["M9", 607.252, 206.100],
    ["M9", 607.252, 209.300],
    ["M9", 607.252, 212.500],
    ["M9", 607.252, 215.700],
    ["M9", 607.252, 218.900],
    ["M9", 607.252, 256.100],
    ["M9", 607.252, 259.300],
    ["M9", 607.252, 262.500],
    ["M9", 607.252, 265.700],
    ["M9", 607.252, 268.900],
    ["M9", 657.252, 6.100],
    ["M9", 657.252, 9.300],
    ["M9", 657.252, 12.500],
    ["M9", 657.252, 15.700],
    ["M9", 657.252, 18.900],
    ["M9", 657.252, 56.100],
    ["M9", 657.252, 59.300],
    ["M9", 657.252, 62.500],
    ["M9", 657.252, 65.700],
    ["M9", 657.252, 68.900],
    ["M9", 657.252, 106.100],
    ["M9", 657.252, 109.300],
    ["M9", 657.252, 112.500],
    ["M9", 657.252, 115.700],
    ["M9", 657.252, 118.900],
    ["M9", 657.252, 156.100],
    ["M9", 657.252, 159.300],
    ["M9", 657.252, 162.500],
    ["M9", 657.252, 165.700],
    ["M9", 657.252, 168.900],
    ["M9", 657.252, 206.100],
    ["M9", 657.252, 209.300],
    ["M9", 657.252, 212.500],
    ["M9", 657.252, 215.700],
    ["M9", 657.252, 218.900],
    ["M9", 657.252, 256.100],
    ["M9", 657.252, 259.300],
    ["M9", 657.252, 262.500],
    ["M9", 657.252, 265.700],
    ["M9", 657.252, 268.900],
    ["M9", 707.252, 6.100],
    ["M9", 707.252, 9.300],
    ["M9", 707.252, 12.500],
    ["M9", 707.252, 15.700],
    ["M9", 707.252, 18.900],
    ["M9", 707.252, 56.100],
    ["M9", 707.252, 59.300],
    ["M9", 707.252, 62.500],
    ["M9", 707.252, 65.700],
    ["M9", 707.252, 68.900],
    ["M9", 707.252, 106.100],
    ["M9", 707.252, 109.300],
    ["M9", 707.252, 112.500],
    ["M9", 707.252, 115.700],
    ["M9", 707.252, 118.900],
    ["M9", 707.252, 156.100],
    ["M9", 707.252, 159.300],
    ["M9", 707.252, 162.500],
    ["M9", 707.252, 165.700],
    ["M9", 707.252, 168.900],
    ["M9", 707.252, 206.100],
    ["M9", 707.252, 209.300],
    ["M9", 707.252, 212.500],
    ["M9", 707.252, 215.700],
    ["M9", 707.252, 218.900],
    ["M9", 707.252, 256.100],
    ["M9", 707.252, 259.300],
    ["M9", 707.252, 262.500],
    ["M9", 707.252, 265.700],
    ["M9", 707.252, 268.900],
    ["M9", 757.252, 6.100],
    ["M9", 757.252, 9.300],
    ["M9", 757.252, 12.500],
    ["M9", 757.252, 15.700],
    ["M9", 757.252, 18.900],
    ["M9", 757.252, 56.100],
    ["M9", 757.252, 59.300],
    ["M9", 757.252, 62.500],
    ["M9", 757.252, 65.700],
    ["M9", 757.252, 68.900],
    ["M9", 757.252, 106.100],
    ["M9", 757.252, 109.300],
    ["M9", 757.252, 112.500],
    ["M9", 757.252, 115.700],
    ["M9", 757.252, 118.900],
    ["M9", 757.252, 156.100],
    ["M9", 757.252, 159.300],
    ["M9", 757.252, 162.500],
    ["M9", 757.252, 165.700],
    ["M9", 757.252, 168.900],
    ["M9", 757.252, 206.100],
    ["M9", 757.252, 209.300],
    ["M9", 757.252, 212.500],
    ["M9", 757.252, 215.700],
    ["M9", 757.252, 218.900],
    ["M9", 757.252, 256.100],
    ["M9", 757.252, 259.300],
    ["M9", 757.252, 262.500],
    ["M9", 757.252, 265.700],
    ["M9", 757.252, 268.900],
    ["M9", 807.252, 6.100],
    ["M9", 807.252, 9.300],
    ["M9", 807.252, 12.500],
    ["M9", 807.252, 15.700],
    ["M9", 807.252, 18.900],
    ["M9", 807.252, 56.100],
    ["M9", 807.252, 59.300],
    ["M9", 807.252, 62.500],
    ["M9", 807.252, 65.700],
    ["M9", 807.252, 68.900],
    ["M9", 807.252, 106.100],
    ["M9", 807.252, 109.300],
    ["M9", 807.252, 112.500],
    ["M9", 807.252, 115.700],
    ["M9", 807.252, 118.900],
    ["M9", 807.252, 156.100],
    ["M9", 807.252, 159.300],
    ["M9", 807.252, 162.500],
    ["M9", 807.252, 165.700],
    ["M9", 807.252, 168.900],
    ["M9", 807.252, 206.100],
    ["M9", 807.252, 209.300],
    ["M9", 807.252, 212.500],
    ["M9", 807.252, 215.700],
    ["M9", 807.252, 218.900],
    ["M9", 807.252, 256.100],
    ["M9", 807.252, 259.300],
    ["M9", 807.252, 262.500],
    ["M9", 807.252, 265.700],
    ["M9", 807.252, 268.900],
    ["M9", 857.252, 6.100],
    ["M9", 857.252, 9.300],
    ["M9", 857.252, 12.500],
    ["M9", 857.252, 15.700],
    ["M9", 857.252, 18.900],
    ["M9", 857.252, 56.100],
    ["M9", 857.252, 59.300],
    ["M9", 857.252, 62.500],
    ["M9", 857.252, 65.700],
    ["M9", 857.252, 68.900],
    ["M9", 857.252, 106.100],
    ["M9", 857.252, 109.300],
    ["M9", 857.252, 112.500],
    ["M9", 857.252, 115.700],
    ["M9", 857.252, 118.900],
    ["M9", 857.252, 156.100],
    ["M9", 857.252, 159.300],
    ["M9", 857.252, 162.500],
    ["M9", 857.252, 165.700],
    ["M9", 857.252, 168.900],
    ["M9", 857.252, 206.100],
    ["M9", 857.252, 209.300],
    ["M9", 857.252, 212.500],
    ["M9", 857.252, 215.700],
    ["M9", 857.252, 218.900],
    ["M9", 857.252, 256.100],
    ["M9", 857.252, 259.300],
    ["M9", 857.252, 262.500],
    ["M9", 857.252, 265.700],
    ["M9", 857.252, 268.900],
]
sources.VSS = [
    ["M9", 29.052, 28.760],
    ["M9", 29.052, 31.960],
    ["M9", 29.052, 35.160],
    ["M9", 29.052, 38.360],
    ["M9", 29.052, 41.560],
    ["M9", 29.052, 78.760],
    ["M9", 29.052, 81.960],
    ["M9", 29.052, 85.160],
    ["M9", 29.052, 88.360],
    ["M9", 29.052, 91.560],
    ["M9", 29.052, 128.760],
    ["M9", 29.052, 131.960],
    ["M9", 29.052, 135.160],
    ["M9", 29.052, 138.360],
    ["M9", 29.052, 141.560],
    ["M9", 29.052, 178.760],
    ["M9", 29.052, 181.960],
    ["M9", 29.052, 185.160],
    ["M9", 29.052, 188.360],
    ["M9", 29.052, 191.560],
    ["M9", 29.052, 228.760],
    ["M9", 29.052, 231.960],
    ["M9", 29.052, 235.160],
    ["M9", 29.052, 238.360],
    ["M9", 29.052, 241.560],
    ["M9", 29.052, 278.760],
    ["M9", 29.052, 281.960],
    ["M9", 29.052, 285.160],
    ["M9", 29.052, 288.360],
    ["M9", 79.052, 28.760],
    ["M9", 79.052, 31.960],
    ["M9", 79.052, 35.160],
    ["M9", 79.052, 38.360],
    ["M9", 79.052, 41.560],
    ["M9", 79.052, 78.760],
    ["M9", 79.052, 81.960],
    ["M9", 79.052, 85.160],
    ["M9", 79.052, 88.360],
    ["M9", 79.052, 91.560],
    ["M9", 79.052, 128.760],
    ["M9", 79.052, 131.960],
    ["M9", 79.052, 135.160],
    ["M9", 79.052, 138.360],
    ["M9", 79.052, 141.560],
    ["M9", 79.052, 178.760],
    ["M9", 79.052, 181.960],
    ["M9", 79.052, 185.160],
    ["M9", 79.052, 188.360],
    ["M9", 79.052, 191.560],
    ["M9", 79.052, 228.760],
    ["M9", 79.052, 231.960],
    ["M9", 79.052, 235.160],
    ["M9", 79.052, 238.360],
    ["M9", 79.052, 241.560],
    ["M9", 79.052, 278.760],
    ["M9", 79.052, 281.960],
    ["M9", 79.052, 285.160],
    ["M9", 79.052, 288.360],
    ["M9", 129.052, 28.760],
    ["M9", 129.052, 31.960],
    ["M9", 129.052, 35.160],
    ["M9", 129.052, 38.360],
    ["M9", 129.052, 41.560],
    ["M9", 129.052, 78.760],
    ["M9", 129.052, 81.960],
    ["M9", 129.052, 85.160],
    ["M9", 129.052, 88.360],
    ["M9", 129.052, 91.560],
    ["M9", 129.052, 128.760],
    ["M9", 129.052, 131.960],
    ["M9", 129.052, 135.160],
    ["M9", 129.052, 138.360],
    ["M9", 129.052, 141.560],
    ["M9", 129.052, 178.760],
    ["M9", 129.052, 181.960],
    ["M9", 129.052, 185.160],
    ["M9", 129.052, 188.360],
    ["M9", 129.052, 191.560],
    ["M9", 129.052, 228.760],
    ["M9", 129.052, 231.960],
    ["M9", 129.052, 235.160],
    ["M9", 129.052, 238.360],
    ["M9", 129.052, 241.560],
    ["M9", 129.052, 278.760],
    ["M9", 129.052, 281.960],
    ["M9", 129.052, 285.160],
    ["M9", 129.052, 288.360],
    ["M9", 179.052, 28.760],
    ["M9", 179.052, 31.960],
    ["M9", 179.052, 35.160],
    ["M9", 179.052, 38.360],
    ["M9", 179.052, 41.560],
    ["M9", 179.052, 78.760],
    ["M9", 179.052, 81.960],
    ["M9", 179.052, 85.160],
    ["M9", 179.052, 88.360],
    ["M9", 179.052, 91.560],
    ["M9", 179.052, 128.760],
    ["M9", 179.052, 131.960],
    ["M9", 179.052, 135.160],
    ["M9", 179.052, 138.360],
    ["M9", 179.052, 141.560],
    ["M9", 179.052, 178.760],
    ["M9", 179.052, 181.960],
    ["M9", 179.052, 185.160],
    ["M9", 179.052, 188.360],
    ["M9", 179.052, 191.560],
    ["M9", 179.052, 228.760],
    ["M9", 179.052, 231.960],
    ["M9", 179.052, 235.160],
    ["M9", 179.052, 238.360],
    ["M9", 179.052, 241.560],
    ["M9", 179.052, 278.760],
    ["M9", 179.052, 281.960],
    ["M9", 179.052, 285.160],
    ["M9", 179.052, 288.360],
    ["M9", 229.052, 28.760],
    ["M9", 229.052, 31.960],
    ["M9", 229.052, 35.160],
    ["M9", 229.052, 38.360],
    ["M9", 229.052, 41.560],
    ["M9", 229.052, 78.760],
    ["M9", 229.052, 81.960],
    ["M9", 229.052, 85.160],
    ["M9", 229.052, 88.360],
    ["M9", 229.052, 91.560],
    ["M9", 229.052, 128.760],
    ["M9", 229.052, 131.960],
    ["M9", 229.052, 135.160],
    ["M9", 229.052, 138.360],
    ["M9", 229.052, 141.560],
    ["M9", 229.052, 178.760],
    ["M9", 229.052, 181.960],
    ["M9", 229.052, 185.160],
    ["M9", 229.052, 188.360],
    ["M9", 229.052, 191.560],
    ["M9", 229.052, 228.760],
    ["M9", 229.052, 231.960],
    ["M9", 229.052, 235.160],
    ["M9", 229.052, 238.360],
    ["M9", 229.052, 241.560],
    ["M9", 229.052, 278.760],
    ["M9", 229.052, 281.960],
    ["M9", 229.052, 285.160],
    ["M9", 229.052, 288.360],
    ["M9", 279.052, 28.760],
    ["M9", 279.052, 31.960],
    ["M9", 279.052, 35.160],
    ["M9", 279.052, 38.360],
    ["M9", 279.052, 41.560],
    ["M9", 279.052, 78.760],
    ["M9", 279.052, 81.960],
    ["M9", 279.052, 85.160],
    ["M9", 279.052, 88.360],
    ["M9", 279.052, 91.560],
    ["M9", 279.052, 128.760],
    ["M9", 279.052, 131.960],
    ["M9", 279.052, 135.160],
    ["M9", 279.052, 138.360],
    ["M9", 279.052, 141.560],
    ["M9", 279.052, 178.760],
    ["M9", 279.052, 181.960],
    ["M9", 279.052, 185.160],
    ["M9", 279.052, 188.360],
    ["M9", 279.052, 191.560],
    ["M9", 279.052, 228.760],
    ["M9", 279.052, 231.960],
    ["M9", 279.052, 235.160],
    ["M9", 279.052, 238.360],
    ["M9", 279.052, 241.560],
    ["M9", 279.052, 278.760],
    ["M9", 279.052, 281.960],
    ["M9", 279.052, 285.160],
    ["M9", 279.052, 288.360],
    ["M9", 329.052, 28.760],
    ["M9", 329.052, 31.960],
    ["M9", 329.052, 35.160],
    ["M9", 329.052, 38.360],
    ["M9", 329.052, 41.560],
    ["M9", 329.052, 78.760],
    ["M9", 329.052, 81.960],
    ["M9", 329.052, 85.160],
    ["M9", 329.052, 88.360],
    ["M9", 329.052, 91.560],
    ["M9", 329.052, 128.760],
    ["M9", 329.052, 131.960],
    ["M9", 329.052, 135.160],
    ["M9", 329.052, 138.360],
    ["M9", 329.052, 141.560],
    ["M9", 329.052, 178.760],
    ["M9", 329.052, 181.960],
    ["M9", 329.052, 185.160],
    ["M9", 329.052, 188.360],
    ["M9", 329.052, 191.560],
    ["M9", 329.052, 228.760],
    ["M9", 329.052, 231.960],
    ["M9", 329.052, 235.160],
    ["M9", 329.052, 238.360],
    ["M9", 329.052, 241.560],
    ["M9", 329.052, 278.760],
    ["M9", 329.052, 281.960],
    ["M9", 329.052, 285.160],
    ["M9", 329.052, 288.360],
    ["M9", 379.052, 28.760],
    ["M9", 379.052, 31.960],
    ["M9", 379.052, 35.160],
    ["M9", 379.052, 38.360],
    ["M9", 379.052, 41.560],
    ["M9", 379.052, 78.760],
    ["M9", 379.052, 81.960],
    ["M9", 379.052, 85.160],
    ["M9", 379.052, 88.360],
    ["M9", 379.052, 91.560],
    ["M9", 379.052, 128.760],
    ["M9", 379.052, 131.960],
    ["M9", 379.052, 135.160],
    ["M9", 379.052, 138.360],
    ["M9", 379.052, 141.560],
    ["M9", 379.052, 178.760],
    ["M9", 379.052, 181.960],
    ["M9", 379.052, 185.160],
    ["M9", 379.052, 188.360],
    ["M9", 379.052, 191.560],
    ["M9", 379.052, 228.760],
    ["M9", 379.052, 231.960],
    ["M9", 379.052, 235.160],
    ["M9", 379.052, 238.360],
    ["M9", 379.052, 241.560],
    ["M9", 379.052, 278.760],
    ["M9", 379.052, 281.960],
    ["M9", 379.052, 285.160],
    ["M9", 379.052, 288.360],
    ["M9", 429.052, 28.760],
    ["M9", 429.052, 31.960],
    ["M9", 429.052, 35.160],
    ["M9", 429.052, 38.360],
    ["M9", 429.052, 41.560],
    ["M9", 429.052, 78.760],
    ["M9", 429.052, 81.960],
    ["M9", 429.052, 85.160],
    ["M9", 429.052, 88.360],
    ["M9", 429.052, 91.560],
    ["M9", 429.052, 128.760],
    ["M9", 429.052, 131.960],
    ["M9", 429.052, 135.160],
    ["M9", 429.052, 138.360],
    ["M9", 429.052, 141.560],
    ["M9", 429.052, 178.760],
    ["M9", 429.052, 181.960],
    ["M9", 429.052, 185.160],
    ["M9", 429.052, 188.360],
    ["M9", 429.052, 191.560],
    ["M9", 429.052, 228.760],
    ["M9", 429.052, 231.960],
    ["M9", 429.052, 235.160],
    ["M9", 429.052, 238.360],
    ["M9", 429.052, 241.560],
    ["M9", 429.052, 278.760],
    ["M9", 429.052, 281.960],
    ["M9", 429.052, 285.160],
    ["M9", 429.052, 288.360],
    ["M9", 479.052, 28.760],
    ["M9", 479.052, 31.960],
    ["M9", 479.052, 35.160],
    ["M9", 479.052, 38.360],
    ["M9", 479.052, 41.560],
    ["M9", 479.052, 78.760],
    ["M9", 479.052, 81.960],
    ["M9", 479.052, 85.160],
    ["M9", 479.052, 88.360],
    ["M9", 479.052, 91.560],
    ["M9", 479.052, 128.760],
    ["M9", 479.052, 131.960],
    ["M9", 479.052, 135.160],
    ["M9", 479.052, 138.360],
    ["M9", 479.052, 141.560],
    ["M9", 479.052, 178.760],
    ["M9", 479.052, 181.960],
    ["M9", 479.052, 185.160],
    ["M9", 479.052, 188.360],
    ["M9", 479.052, 191.560],
    ["M9", 479.052, 228.760],
    ["M9", 479.052, 231.960],
    ["M9", 479.052, 235.160],
    ["M9", 479.052, 238.360],
    ["M9", 479.052, 241.560],
    ["M9", 479.052, 278.760],
    ["M9", 479.052, 281.960],
    ["M9", 479.052, 285.160],
    ["M9", 479.052, 288.360],
    ["M9", 529.052, 28.760],
    ["M9", 529.052, 31.960],
    ["M9", 529.052, 35.160],
    ["M9", 529.052, 38.360],
    ["M9", 529.052, 41.560],
    ["M9", 529.052, 78.760],
    ["M9", 529.052, 81.960],
    ["M9", 529.052, 85.160],
    ["M9", 529.052, 88.360],
    ["M9", 529.052, 91.560],
    ["M9", 529.052, 128.760],
    ["M9", 529.052, 131.960],
    ["M9", 529.052, 135.160],
    ["M9", 529.052, 138.360],
    ["M9", 529.052, 141.560],
    ["M9", 529.052, 178.760],
    ["M9", 529.052, 181.960],
    ["M9", 529.052, 185.160],
    ["M9", 529.052, 188.360],
    ["M9", 529.052, 191.560],
    ["M9", 529.052, 228.760],
    ["M9", 529.052, 231.960],
    ["M9", 529.052, 235.160],
    ["M9", 529.052, 238.360],
    ["M9", 529.052, 241.560],
    ["M9", 529.052, 278.760],
    ["M9", 529.052, 281.960],
    ["M9", 529.052, 285.160],
    ["M9", 529.052, 288.360],
    ["M9", 579.052, 28.760],
    ["M9", 579.052, 31.960],
    ["M9", 579.052, 35.160],
    ["M9", 579.052, 38.360],
    ["M9", 579.052, 41.560],
    ["M9", 579.052, 78.760],
    ["M9", 579.052, 81.960],
    ["M9", 579.052, 85.160],
    ["M9", 579.052, 88.360],
    ["M9", 579.052, 91.560],
    ["M9", 579.052, 128.760],
    ["M9", 579.052, 131.960],
    ["M9", 579.052, 135.160],
    ["M9", 579.052, 138.360],
    ["M9", 579.052, 141.560],
    ["M9", 579.052, 178.760],
    ["M9", 579.052, 181.960],
    ["M9", 579.052, 185.160],
    ["M9", 579.052, 188.360],
    ["M9", 579.052, 191.560],
    ["M9", 579.052, 228.760],
    ["M9", 579.052, 231.960],
    ["M9", 579.052, 235.160],
    ["M9", 579.052, 238.360],
    ["M9", 579.052, 241.560],
    ["M9", 579.052, 278.760],
    ["M9", 579.052, 281.960],
    ["M9", 579.052, 285.160],
    ["M9", 579.052, 288.360],
    ["M9", 629.052, 28.760],
    ["M9", 629.052, 31.960],
    ["M9", 629.052, 35.160],
    ["M9", 629.052, 38.360],
    ["M9", 629.052, 41.560],
    ["M9", 629.052, 78.760],
    ["M9", 629.052, 81.960],
    ["M9", 629.052, 85.160],
    ["M9", 629.052, 88.360],
    ["M9", 629.052, 91.560],
    ["M9", 629.052, 128.760],
    ["M9", 629.052, 131.960],
    ["M9", 629.052, 135.160],
    ["M9", 629.052, 138.360],
    ["M9", 629.052, 141.560],
    ["M9", 629.052, 178.760],
    ["M9", 629.052, 181.960],
    ["M9", 629.052, 185.160],
    ["M9", 629.052, 188.360],
    ["M9", 629.052, 191.560],
    ["M9", 629.052, 228.760],
    ["M9", 629.052, 231.960],
    ["M9", 629.052, 235.160],
    ["M9", 629.052, 238.360],
    ["M9", 629.052, 241.560],
    ["M9", 629.052, 278.760],
    ["M9", 629.052, 281.960],
    ["M9", 629.052, 285.160],
    ["M9", 629.052, 288.360],
    ["M9", 679.052, 28.760],
    ["M9", 679.052, 31.960],
    ["M9", 679.052, 35.160],
    ["M9", 679.052, 38.360],
    ["M9", 679.052, 41.560],
    ["M9", 679.052, 78.760],
    ["M9", 679.052, 81.960],
    ["M9", 679.052, 85.160],
    ["M9", 679.052, 88.360],
    ["M9", 679.052, 91.560],
    ["M9", 679.052, 128.760],
    ["M9", 679.052, 131.960],
    ["M9", 679.052, 135.160],
    ["M9", 679.052, 138.360],
    ["M9", 679.052, 141.560],
    ["M9", 679.052, 178.760],
    ["M9", 679.052, 181.960],
    ["M9", 679.052, 185.160],
    ["M9", 679.052, 188.360],
    ["M9", 679.052, 191.560],
    ["M9", 679.052, 228.760],
    ["M9", 679.052, 231.960],
    ["M9", 679.052, 235.160],
    ["M9", 679.052, 238.360],
    ["M9", 679.052, 241.560],
    ["M9", 679.052, 278.760],
    ["M9", 679.052, 281.960],
    ["M9", 679.052, 285.160],
    ["M9", 679.052, 288.360],
    ["M9", 729.052, 28.760],
    ["M9", 729.052, 31.960],
    ["M9", 729.052, 35.160],
    ["M9", 729.052, 38.360],
    ["M9", 729.052, 41.560],
    ["M9", 729.052, 78.760],
    ["M9", 729.052, 81.960],
    ["M9", 729.052, 85.160],
    ["M9", 729.052, 88.360],
    ["M9", 729.052, 91.560],
    ["M9", 729.052, 128.760],
    ["M9", 729.052, 131.960],
    ["M9", 729.052, 135.160],
    ["M9", 729.052, 138.360],
    ["M9", 729.052, 141.560],
    ["M9", 729.052, 178.760],
    ["M9", 729.052, 181.960],
    ["M9", 729.052, 185.160],
    ["M9", 729.052, 188.360],
    ["M9", 729.052, 191.560],
    ["M9", 729.052, 228.760],
    ["M9", 729.052, 231.960],
    ["M9", 729.052, 235.160],
    ["M9", 729.052, 238.360],
    ["M9", 729.052, 241.560],
    ["M9", 729.052, 278.760],
    ["M9", 729.052, 281.960],
    ["M9", 729.052, 285.160],
    ["M9", 729.052, 288.360],
    ["M9", 779.052, 28.760],
    ["M9", 779.052, 31.960],
    ["M9", 779.052, 35.160],
    ["M9", 779.052, 38.360],
    ["M9", 779.052, 41.560],
    ["M9", 779.052, 78.760],
    ["M9", 779.052, 81.960],
    ["M9", 779.052, 85.160],
    ["M9", 779.052, 88.360],
    ["M9", 779.052, 91.560],
    ["M9", 779.052, 128.760],
    ["M9", 779.052, 131.960],
    ["M9", 779.052, 135.160],
    ["M9", 779.052, 138.360],
    ["M9", 779.052, 141.560],
    ["M9", 779.052, 178.760],
    ["M9", 779.052, 181.960],
    ["M9", 779.052, 185.160],
    ["M9", 779.052, 188.360],
    ["M9", 779.052, 191.560],
    ["M9", 779.052, 228.760],
    ["M9", 779.052, 231.960],
    ["M9", 779.052, 235.160],
    ["M9", 779.052, 238.360],
    ["M9", 779.052, 241.560],
    ["M9", 779.052, 278.760],
    ["M9", 779.052, 281.960],
    ["M9", 779.052, 285.160],
    ["M9", 779.052, 288.360],
    ["M9", 829.052, 28.760],
    ["M9", 829.052, 31.960],
    ["M9", 829.052, 35.160],
    ["M9", 829.052, 38.360],
    ["M9", 829.052, 41.560],
    ["M9", 829.052, 78.760],
    ["M9", 829.052, 81.960],
    ["M9", 829.052, 85.160],
    ["M9", 829.052, 88.360],
    ["M9", 829.052, 91.560],
    ["M9", 829.052, 128.760],
    ["M9", 829.052, 131.960],
    ["M9", 829.052, 135.160],
    ["M9", 829.052, 138.360],
    ["M9", 829.052, 141.560],
    ["M9", 829.052, 178.760],
    ["M9", 829.052, 181.960],
    ["M9", 829.052, 185.160],
    ["M9", 829.052, 188.360],
    ["M9", 829.052, 191.560],
    ["M9", 829.052, 228.760],
    ["M9", 829.052, 231.960],
    ["M9", 829.052, 235.160],
    ["M9", 829.052, 238.360],
    ["M9", 829.052, 241.560],
    ["M9", 829.052, 278.760],
    ["M9", 829.052, 281.960],
    ["M9", 829.052, 285.160],
    ["M9", 829.052, 288.360],
    ["M9", 879.052, 28.760],
    ["M9", 879.052, 31.960],
    ["M9", 879.052, 35.160],
    ["M9", 879.052, 38.360],
    ["M9", 879.052, 41.560],
    ["M9", 879.052, 78.760],
    ["M9", 879.052, 81.960],
    ["M9", 879.052, 85.160],
    ["M9", 879.052, 88.360],
    ["M9", 879.052, 91.560],
    ["M9", 879.052, 128.760],
    ["M9", 879.052, 131.960],
    ["M9", 879.052, 135.160],
    ["M9", 879.052, 138.360],
    ["M9", 879.052, 141.560],
    ["M9", 879.052, 178.760],
    ["M9", 879.052, 181.960],
    ["M9", 879.052, 185.160],
    ["M9", 879.052, 188.360],
    ["M9", 879.052, 191.560],
    ["M9", 879.052, 228.760],
    ["M9", 879.052, 231.960],
    ["M9", 879.052, 235.160],
    ["M9", 879.052, 238.360],
    ["M9", 879.052, 241.560],
    ["M9", 879.052, 278.760],
    ["M9", 879.052, 281.960],
    ["M9", 879.052, 285.160],
    ["M9", 879.052, 288.360],
]
