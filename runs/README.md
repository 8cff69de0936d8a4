# Runs

| Run | Stage reached | WNS | TNS | Hold | Overflow | DRC | Area |
|---|---|---|---|---|---|---|---|
| none yet | | | | | | | |
