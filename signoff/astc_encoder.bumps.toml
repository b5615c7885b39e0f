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
    ["M9", 29.052, 31.100],
    ["M9", 29.052, 34.300],
    ["M9", 29.052, 37.500],
    ["M9", 29.052, 40.700],
    ["M9", 29.052, 43.900],
    ["M9", 29.052, 81.100],
    ["M9", 29.052, 84.300],
    ["M9", 29.052, 87.500],
    ["M9", 29.052, 90.700],
    ["M9", 29.052, 93.900],
    ["M9", 29.052, 131.100],
    ["M9", 29.052, 134.300],
    ["M9", 29.052, 137.500],
    ["M9", 29.052, 140.700],
    ["M9", 29.052, 143.900],
    ["M9", 29.052, 181.100],
    ["M9", 29.052, 184.300],
    ["M9", 29.052, 187.500],
    ["M9", 29.052, 190.700],
    ["M9", 29.052, 193.900],
    ["M9", 29.052, 231.100],
    ["M9", 29.052, 234.300],
    ["M9", 29.052, 237.500],
    ["M9", 29.052, 240.700],
    ["M9", 29.052, 243.900],
    ["M9", 29.052, 281.100],
    ["M9", 29.052, 284.300],
    ["M9", 29.052, 287.500],
    ["M9", 79.052, 31.100],
    ["M9", 79.052, 34.300],
    ["M9", 79.052, 37.500],
    ["M9", 79.052, 40.700],
    ["M9", 79.052, 43.900],
    ["M9", 79.052, 81.100],
    ["M9", 79.052, 84.300],
    ["M9", 79.052, 87.500],
    ["M9", 79.052, 90.700],
    ["M9", 79.052, 93.900],
    ["M9", 79.052, 131.100],
    ["M9", 79.052, 134.300],
    ["M9", 79.052, 137.500],
    ["M9", 79.052, 140.700],
    ["M9", 79.052, 143.900],
    ["M9", 79.052, 181.100],
    ["M9", 79.052, 184.300],
    ["M9", 79.052, 187.500],
    ["M9", 79.052, 190.700],
    ["M9", 79.052, 193.900],
    ["M9", 79.052, 231.100],
    ["M9", 79.052, 234.300],
    ["M9", 79.052, 237.500],
    ["M9", 79.052, 240.700],
    ["M9", 79.052, 243.900],
    ["M9", 79.052, 281.100],
    ["M9", 79.052, 284.300],
    ["M9", 79.052, 287.500],
    ["M9", 129.052, 31.100],
    ["M9", 129.052, 34.300],
    ["M9", 129.052, 37.500],
    ["M9", 129.052, 40.700],
    ["M9", 129.052, 43.900],
    ["M9", 129.052, 81.100],
    ["M9", 129.052, 84.300],
    ["M9", 129.052, 87.500],
    ["M9", 129.052, 90.700],
    ["M9", 129.052, 93.900],
    ["M9", 129.052, 131.100],
    ["M9", 129.052, 134.300],
    ["M9", 129.052, 137.500],
    ["M9", 129.052, 140.700],
    ["M9", 129.052, 143.900],
    ["M9", 129.052, 181.100],
    ["M9", 129.052, 184.300],
    ["M9", 129.052, 187.500],
    ["M9", 129.052, 190.700],
    ["M9", 129.052, 193.900],
    ["M9", 129.052, 231.100],
    ["M9", 129.052, 234.300],
    ["M9", 129.052, 237.500],
    ["M9", 129.052, 240.700],
    ["M9", 129.052, 243.900],
    ["M9", 129.052, 281.100],
    ["M9", 129.052, 284.300],
    ["M9", 129.052, 287.500],
    ["M9", 179.052, 31.100],
    ["M9", 179.052, 34.300],
    ["M9", 179.052, 37.500],
    ["M9", 179.052, 40.700],
    ["M9", 179.052, 43.900],
    ["M9", 179.052, 81.100],
    ["M9", 179.052, 84.300],
    ["M9", 179.052, 87.500],
    ["M9", 179.052, 90.700],
    ["M9", 179.052, 93.900],
    ["M9", 179.052, 131.100],
    ["M9", 179.052, 134.300],
    ["M9", 179.052, 137.500],
    ["M9", 179.052, 140.700],
    ["M9", 179.052, 143.900],
    ["M9", 179.052, 181.100],
    ["M9", 179.052, 184.300],
    ["M9", 179.052, 187.500],
    ["M9", 179.052, 190.700],
    ["M9", 179.052, 193.900],
    ["M9", 179.052, 231.100],
    ["M9", 179.052, 234.300],
    ["M9", 179.052, 237.500],
    ["M9", 179.052, 240.700],
    ["M9", 179.052, 243.900],
    ["M9", 179.052, 281.100],
    ["M9", 179.052, 284.300],
    ["M9", 179.052, 287.500],
    ["M9", 229.052, 31.100],
    ["M9", 229.052, 34.300],
    ["M9", 229.052, 37.500],
    ["M9", 229.052, 40.700],
    ["M9", 229.052, 43.900],
    ["M9", 229.052, 81.100],
    ["M9", 229.052, 84.300],
    ["M9", 229.052, 87.500],
    ["M9", 229.052, 90.700],
    ["M9", 229.052, 93.900],
    ["M9", 229.052, 131.100],
    ["M9", 229.052, 134.300],
    ["M9", 229.052, 137.500],
    ["M9", 229.052, 140.700],
    ["M9", 229.052, 143.900],
    ["M9", 229.052, 181.100],
    ["M9", 229.052, 184.300],
    ["M9", 229.052, 187.500],
    ["M9", 229.052, 190.700],
    ["M9", 229.052, 193.900],
    ["M9", 229.052, 231.100],
    ["M9", 229.052, 234.300],
    ["M9", 229.052, 237.500],
    ["M9", 229.052, 240.700],
    ["M9", 229.052, 243.900],
    ["M9", 229.052, 281.100],
    ["M9", 229.052, 284.300],
    ["M9", 229.052, 287.500],
    ["M9", 279.052, 31.100],
    ["M9", 279.052, 34.300],
    ["M9", 279.052, 37.500],
    ["M9", 279.052, 40.700],
    ["M9", 279.052, 43.900],
    ["M9", 279.052, 81.100],
    ["M9", 279.052, 84.300],
    ["M9", 279.052, 87.500],
    ["M9", 279.052, 90.700],
    ["M9", 279.052, 93.900],
    ["M9", 279.052, 131.100],
    ["M9", 279.052, 134.300],
    ["M9", 279.052, 137.500],
    ["M9", 279.052, 140.700],
    ["M9", 279.052, 143.900],
    ["M9", 279.052, 181.100],
    ["M9", 279.052, 184.300],
    ["M9", 279.052, 187.500],
    ["M9", 279.052, 190.700],
    ["M9", 279.052, 193.900],
    ["M9", 279.052, 231.100],
    ["M9", 279.052, 234.300],
    ["M9", 279.052, 237.500],
    ["M9", 279.052, 240.700],
    ["M9", 279.052, 243.900],
    ["M9", 279.052, 281.100],
    ["M9", 279.052, 284.300],
    ["M9", 279.052, 287.500],
    ["M9", 329.052, 31.100],
    ["M9", 329.052, 34.300],
    ["M9", 329.052, 37.500],
    ["M9", 329.052, 40.700],
    ["M9", 329.052, 43.900],
    ["M9", 329.052, 81.100],
    ["M9", 329.052, 84.300],
    ["M9", 329.052, 87.500],
    ["M9", 329.052, 90.700],
    ["M9", 329.052, 93.900],
    ["M9", 329.052, 131.100],
    ["M9", 329.052, 134.300],
    ["M9", 329.052, 137.500],
    ["M9", 329.052, 140.700],
    ["M9", 329.052, 143.900],
    ["M9", 329.052, 181.100],
    ["M9", 329.052, 184.300],
    ["M9", 329.052, 187.500],
    ["M9", 329.052, 190.700],
    ["M9", 329.052, 193.900],
    ["M9", 329.052, 231.100],
    ["M9", 329.052, 234.300],
    ["M9", 329.052, 237.500],
    ["M9", 329.052, 240.700],
    ["M9", 329.052, 243.900],
    ["M9", 329.052, 281.100],
    ["M9", 329.052, 284.300],
    ["M9", 329.052, 287.500],
    ["M9", 379.052, 31.100],
    ["M9", 379.052, 34.300],
    ["M9", 379.052, 37.500],
    ["M9", 379.052, 40.700],
    ["M9", 379.052, 43.900],
    ["M9", 379.052, 81.100],
    ["M9", 379.052, 84.300],
    ["M9", 379.052, 87.500],
    ["M9", 379.052, 90.700],
    ["M9", 379.052, 93.900],
    ["M9", 379.052, 131.100],
    ["M9", 379.052, 134.300],
    ["M9", 379.052, 137.500],
    ["M9", 379.052, 140.700],
    ["M9", 379.052, 143.900],
    ["M9", 379.052, 181.100],
    ["M9", 379.052, 184.300],
    ["M9", 379.052, 187.500],
    ["M9", 379.052, 190.700],
    ["M9", 379.052, 193.900],
    ["M9", 379.052, 231.100],
    ["M9", 379.052, 234.300],
    ["M9", 379.052, 237.500],
    ["M9", 379.052, 240.700],
    ["M9", 379.052, 243.900],
    ["M9", 379.052, 281.100],
    ["M9", 379.052, 284.300],
    ["M9", 379.052, 287.500],
    ["M9", 429.052, 31.100],
    ["M9", 429.052, 34.300],
    ["M9", 429.052, 37.500],
    ["M9", 429.052, 40.700],
    ["M9", 429.052, 43.900],
    ["M9", 429.052, 81.100],
    ["M9", 429.052, 84.300],
    ["M9", 429.052, 87.500],
    ["M9", 429.052, 90.700],
    ["M9", 429.052, 93.900],
    ["M9", 429.052, 131.100],
    ["M9", 429.052, 134.300],
    ["M9", 429.052, 137.500],
    ["M9", 429.052, 140.700],
    ["M9", 429.052, 143.900],
    ["M9", 429.052, 181.100],
    ["M9", 429.052, 184.300],
    ["M9", 429.052, 187.500],
    ["M9", 429.052, 190.700],
    ["M9", 429.052, 193.900],
    ["M9", 429.052, 231.100],
    ["M9", 429.052, 234.300],
    ["M9", 429.052, 237.500],
    ["M9", 429.052, 240.700],
    ["M9", 429.052, 243.900],
    ["M9", 429.052, 281.100],
    ["M9", 429.052, 284.300],
    ["M9", 429.052, 287.500],
    ["M9", 479.052, 31.100],
    ["M9", 479.052, 34.300],
    ["M9", 479.052, 37.500],
    ["M9", 479.052, 40.700],
    ["M9", 479.052, 43.900],
    ["M9", 479.052, 81.100],
    ["M9", 479.052, 84.300],
    ["M9", 479.052, 87.500],
    ["M9", 479.052, 90.700],
    ["M9", 479.052, 93.900],
    ["M9", 479.052, 131.100],
    ["M9", 479.052, 134.300],
    ["M9", 479.052, 137.500],
    ["M9", 479.052, 140.700],
    ["M9", 479.052, 143.900],
    ["M9", 479.052, 181.100],
    ["M9", 479.052, 184.300],
    ["M9", 479.052, 187.500],
    ["M9", 479.052, 190.700],
    ["M9", 479.052, 193.900],
    ["M9", 479.052, 231.100],
    ["M9", 479.052, 234.300],
    ["M9", 479.052, 237.500],
    ["M9", 479.052, 240.700],
    ["M9", 479.052, 243.900],
    ["M9", 479.052, 281.100],
    ["M9", 479.052, 284.300],
    ["M9", 479.052, 287.500],
    ["M9", 529.052, 31.100],
    ["M9", 529.052, 34.300],
    ["M9", 529.052, 37.500],
    ["M9", 529.052, 40.700],
    ["M9", 529.052, 43.900],
    ["M9", 529.052, 81.100],
    ["M9", 529.052, 84.300],
    ["M9", 529.052, 87.500],
    ["M9", 529.052, 90.700],
    ["M9", 529.052, 93.900],
    ["M9", 529.052, 131.100],
    ["M9", 529.052, 134.300],
    ["M9", 529.052, 137.500],
    ["M9", 529.052, 140.700],
    ["M9", 529.052, 143.900],
    ["M9", 529.052, 181.100],
    ["M9", 529.052, 184.300],
    ["M9", 529.052, 187.500],
    ["M9", 529.052, 190.700],
    ["M9", 529.052, 193.900],
    ["M9", 529.052, 231.100],
    ["M9", 529.052, 234.300],
    ["M9", 529.052, 237.500],
    ["M9", 529.052, 240.700],
    ["M9", 529.052, 243.900],
    ["M9", 529.052, 281.100],
    ["M9", 529.052, 284.300],
    ["M9", 529.052, 287.500],
    ["M9", 579.052, 31.100],
    ["M9", 579.052, 34.300],
    ["M9", 579.052, 37.500],
    ["M9", 579.052, 40.700],
    ["M9", 579.052, 43.900],
    ["M9", 579.052, 81.100],
    ["M9", 579.052, 84.300],
    ["M9", 579.052, 87.500],
    ["M9", 579.052, 90.700],
    ["M9", 579.052, 93.900],
    ["M9", 579.052, 131.100],
    ["M9", 579.052, 134.300],
    ["M9", 579.052, 137.500],
    ["M9", 579.052, 140.700],
    ["M9", 579.052, 143.900],
    ["M9", 579.052, 181.100],
    ["M9", 579.052, 184.300],
    ["M9", 579.052, 187.500],
    ["M9", 579.052, 190.700],
    ["M9", 579.052, 193.900],
    ["M9", 579.052, 231.100],
    ["M9", 579.052, 234.300],
    ["M9", 579.052, 237.500],
    ["M9", 579.052, 240.700],
    ["M9", 579.052, 243.900],
    ["M9", 579.052, 281.100],
    ["M9", 579.052, 284.300],
    ["M9", 579.052, 287.500],
    ["M9", 629.052, 31.100],
    ["M9", 629.052, 34.300],
    ["M9", 629.052, 37.500],
    ["M9", 629.052, 40.700],
    ["M9", 629.052, 43.900],
    ["M9", 629.052, 81.100],
    ["M9", 629.052, 84.300],
    ["M9", 629.052, 87.500],
    ["M9", 629.052, 90.700],
    ["M9", 629.052, 93.900],
    ["M9", 629.052, 131.100],
    ["M9", 629.052, 134.300],
    ["M9", 629.052, 137.500],
    ["M9", 629.052, 140.700],
    ["M9", 629.052, 143.900],
    ["M9", 629.052, 181.100],
    ["M9", 629.052, 184.300],
    ["M9", 629.052, 187.500],
    ["M9", 629.052, 190.700],
    ["M9", 629.052, 193.900],
    ["M9", 629.052, 231.100],
    ["M9", 629.052, 234.300],
    ["M9", 629.052, 237.500],
    ["M9", 629.052, 240.700],
    ["M9", 629.052, 243.900],
    ["M9", 629.052, 281.100],
    ["M9", 629.052, 284.300],
    ["M9", 629.052, 287.500],
    ["M9", 679.052, 31.100],
    ["M9", 679.052, 34.300],
    ["M9", 679.052, 37.500],
    ["M9", 679.052, 40.700],
    ["M9", 679.052, 43.900],
    ["M9", 679.052, 81.100],
    ["M9", 679.052, 84.300],
    ["M9", 679.052, 87.500],
    ["M9", 679.052, 90.700],
    ["M9", 679.052, 93.900],
    ["M9", 679.052, 131.100],
    ["M9", 679.052, 134.300],
    ["M9", 679.052, 137.500],
    ["M9", 679.052, 140.700],
    ["M9", 679.052, 143.900],
    ["M9", 679.052, 181.100],
    ["M9", 679.052, 184.300],
    ["M9", 679.052, 187.500],
    ["M9", 679.052, 190.700],
    ["M9", 679.052, 193.900],
    ["M9", 679.052, 231.100],
    ["M9", 679.052, 234.300],
    ["M9", 679.052, 237.500],
    ["M9", 679.052, 240.700],
    ["M9", 679.052, 243.900],
    ["M9", 679.052, 281.100],
    ["M9", 679.052, 284.300],
    ["M9", 679.052, 287.500],
    ["M9", 729.052, 31.100],
    ["M9", 729.052, 34.300],
    ["M9", 729.052, 37.500],
    ["M9", 729.052, 40.700],
    ["M9", 729.052, 43.900],
    ["M9", 729.052, 81.100],
    ["M9", 729.052, 84.300],
    ["M9", 729.052, 87.500],
    ["M9", 729.052, 90.700],
    ["M9", 729.052, 93.900],
    ["M9", 729.052, 131.100],
    ["M9", 729.052, 134.300],
    ["M9", 729.052, 137.500],
    ["M9", 729.052, 140.700],
    ["M9", 729.052, 143.900],
    ["M9", 729.052, 181.100],
    ["M9", 729.052, 184.300],
    ["M9", 729.052, 187.500],
    ["M9", 729.052, 190.700],
    ["M9", 729.052, 193.900],
    ["M9", 729.052, 231.100],
    ["M9", 729.052, 234.300],
    ["M9", 729.052, 237.500],
    ["M9", 729.052, 240.700],
    ["M9", 729.052, 243.900],
    ["M9", 729.052, 281.100],
    ["M9", 729.052, 284.300],
    ["M9", 729.052, 287.500],
    ["M9", 779.052, 31.100],
    ["M9", 779.052, 34.300],
    ["M9", 779.052, 37.500],
    ["M9", 779.052, 40.700],
    ["M9", 779.052, 43.900],
    ["M9", 779.052, 81.100],
    ["M9", 779.052, 84.300],
    ["M9", 779.052, 87.500],
    ["M9", 779.052, 90.700],
    ["M9", 779.052, 93.900],
    ["M9", 779.052, 131.100],
    ["M9", 779.052, 134.300],
    ["M9", 779.052, 137.500],
    ["M9", 779.052, 140.700],
    ["M9", 779.052, 143.900],
    ["M9", 779.052, 181.100],
    ["M9", 779.052, 184.300],
    ["M9", 779.052, 187.500],
    ["M9", 779.052, 190.700],
    ["M9", 779.052, 193.900],
    ["M9", 779.052, 231.100],
    ["M9", 779.052, 234.300],
    ["M9", 779.052, 237.500],
    ["M9", 779.052, 240.700],
    ["M9", 779.052, 243.900],
    ["M9", 779.052, 281.100],
    ["M9", 779.052, 284.300],
    ["M9", 779.052, 287.500],
    ["M9", 829.052, 31.100],
    ["M9", 829.052, 34.300],
    ["M9", 829.052, 37.500],
    ["M9", 829.052, 40.700],
    ["M9", 829.052, 43.900],
    ["M9", 829.052, 81.100],
    ["M9", 829.052, 84.300],
    ["M9", 829.052, 87.500],
    ["M9", 829.052, 90.700],
    ["M9", 829.052, 93.900],
    ["M9", 829.052, 131.100],
    ["M9", 829.052, 134.300],
    ["M9", 829.052, 137.500],
    ["M9", 829.052, 140.700],
    ["M9", 829.052, 143.900],
    ["M9", 829.052, 181.100],
    ["M9", 829.052, 184.300],
    ["M9", 829.052, 187.500],
    ["M9", 829.052, 190.700],
    ["M9", 829.052, 193.900],
    ["M9", 829.052, 231.100],
    ["M9", 829.052, 234.300],
    ["M9", 829.052, 237.500],
    ["M9", 829.052, 240.700],
    ["M9", 829.052, 243.900],
    ["M9", 829.052, 281.100],
    ["M9", 829.052, 284.300],
    ["M9", 829.052, 287.500],
    ["M9", 879.052, 31.100],
    ["M9", 879.052, 34.300],
    ["M9", 879.052, 37.500],
    ["M9", 879.052, 40.700],
    ["M9", 879.052, 43.900],
    ["M9", 879.052, 81.100],
    ["M9", 879.052, 84.300],
    ["M9", 879.052, 87.500],
    ["M9", 879.052, 90.700],
    ["M9", 879.052, 93.900],
    ["M9", 879.052, 131.100],
    ["M9", 879.052, 134.300],
    ["M9", 879.052, 137.500],
    ["M9", 879.052, 140.700],
    ["M9", 879.052, 143.900],
    ["M9", 879.052, 181.100],
    ["M9", 879.052, 184.300],
    ["M9", 879.052, 187.500],
    ["M9", 879.052, 190.700],
    ["M9", 879.052, 193.900],
    ["M9", 879.052, 231.100],
    ["M9", 879.052, 234.300],
    ["M9", 879.052, 237.500],
    ["M9", 879.052, 240.700],
    ["M9", 879.052, 243.900],
    ["M9", 879.052, 281.100],
    ["M9", 879.052, 284.300],
    ["M9", 879.052, 287.500],
]
