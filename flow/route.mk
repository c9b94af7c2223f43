# Routing and final: the fakeregfile views have no layout
export GDS_ALLOW_EMPTY = fake.*
