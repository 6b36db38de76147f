716f2e3791abcde95b29cefd996ad646d8dc932fd799d3a999f1f1a867b61912  build/refs_top/final.def
b4e0dd684f0c2d47ead071831899611dea5f027db2de0e3ead411333ce2de21c  build/refs_part/final.def
