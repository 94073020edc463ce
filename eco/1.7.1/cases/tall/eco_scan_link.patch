# HOLD BUFFER OF A RAY QUEUE LINK MOVED TO ANOTHER REGISTER
disconnect hold7168/A
connect hold7168/A _05636_
